// Aging scrub of one slice: visits its 4,096 words in bank-major order.
// Its registers carry (* keep *), so that the two slices keep a scrub each.
module ts_scrub (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sweep_active,
    input  logic        read_phase,
    input  logic [15:0] scrub_interval,
    input  logic        grant,                // a bank port took the visit's read slot
    output logic [7:0]  read_request,         // the next cycle may hold the visit's read slot
    output logic [7:0]  write_request,        // the next cycle holds the visit's write slot
    output logic [8:0]  address
);

    // VISIT TIMER
    // elapsed equals (remaining == 0) in every cycle. It is registered, so
    // that the slot requests to the bank ports start at flops.
    logic [15:0] interval;
    logic [15:0] remaining;
    logic        elapsed;
    logic        pending;
    logic [3:1]  flight;                    // visit stages after its read slot is granted
    logic        start;

    assign interval = (scrub_interval < 16'd8) ? 16'd8 : scrub_interval;
    assign start = elapsed & ~pending & (flight == 3'b000) & ~sweep_active;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 16'd0;
            elapsed   <= 1'b1;
        end else begin
            elapsed <= ~start & (remaining[15:1] == 15'd0);
            if (start) begin
                remaining <= interval - 16'd1;
            end else if (!elapsed) begin
                remaining <= remaining - 16'd1;
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            flight  <= 3'b000;
        end else begin
            pending <= start | (pending & ~grant);
            flight  <= {flight[2:1], grant};
        end
    end

    // WORD ORDER
    // The address also counts the words of the clear sweep, and wraps back to
    // word 0 as the sweep ends.
    logic [2:0] bank;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank    <= 3'd0;
            address <= 9'd0;
        end else if (sweep_active) begin
            address <= address + 9'd1;
        end else if (flight[3]) begin
            {bank, address} <= {bank, address} + 12'd1;
        end
    end

    // SLOT REQUESTS
    // The bank ports register these requests and decide the read slot
    // themselves, since only they know whether the event uses the bank. The
    // bank moves only after a visit's write slot, so it is steady while a
    // request is out.
    logic [7:0] bank_select;

    assign bank_select = 8'b0000_0001 << bank;
    assign read_request = ((start | pending) & read_phase) ? bank_select : 8'd0;
    assign write_request = flight[2] ? bank_select : 8'd0;

endmodule
