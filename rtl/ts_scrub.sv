// Aging scrub of one slice: visits its 4,096 words in bank-major order.
// Its registers carry (* keep *), so that the two slices keep a scrub each.
module ts_scrub (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             sweep_active,
    input  logic             read_phase,
    input  logic [15:0]      scrub_interval,
    input  logic [15:0]      now,
    input  logic [7:0]       event_read_banks,    // read by the event in the next read slot
    input  logic [7:0]       event_write_banks,   // own bank of the event read two cycles earlier
    input  logic [7:0][63:0] bank_word,
    output logic [7:0]       read_grant,
    output logic [7:0]       write_slot,
    output logic [8:0]       address,
    output logic [15:0]      write_data,
    output logic [3:0]       old_cells
);

    // VISIT TIMER
    logic [15:0] interval;
    logic [15:0] remaining;
    logic        pending;
    logic [3:1]  flight;                    // visit stages after its read slot is granted
    logic        start;
    logic        grant;

    assign interval = (scrub_interval < 16'd8) ? 16'd8 : scrub_interval;
    assign start = (remaining == 16'd0) & ~pending & (flight == 3'b000) & ~sweep_active;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 16'd0;
        end else if (start) begin
            remaining <= interval - 16'd1;
        end else if (remaining != 16'd0) begin
            remaining <= remaining - 16'd1;
        end
    end

    // WORD ORDER
    // Each bank pair selects from its own copy of bank, so that no flop fans
    // out along the slice. The copies are unpacked, since synthesis folds
    // equal bits of a vector register into one flop.
    logic [2:0]  bank;
    logic [2:0]  bank_copy [4];             // one per bank pair
    logic [11:0] position_next;

    assign position_next = {bank, address} + 12'd1;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank    <= 3'd0;
            address <= 9'd0;
            for (int pair = 0; pair < 4; pair++) begin
                bank_copy[pair] <= 3'd0;
            end
        end else if (flight[3]) begin
            {bank, address} <= position_next;
            for (int pair = 0; pair < 4; pair++) begin
                bank_copy[pair] <= position_next[11:9];
            end
        end
    end

    // READ SLOT
    // A slot is taken only when the bank is neither read by the event of that
    // slot nor written by the event read two cycles earlier, so no event write
    // can land between the scrub read and the scrub write three cycles later.
    logic [7:0] bank_select;

    for (genvar b = 0; b < 8; b++) begin : g_select
        assign bank_select[b] = bank_copy[b / 2] == 3'(b);
    end

    assign grant = pending & ~read_phase & ~(|(bank_select & (event_read_banks | event_write_banks)));
    assign read_grant = grant ? bank_select : 8'd0;
    assign write_slot = flight[3] ? bank_select : 8'd0;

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

    // OLD CELLS
    logic [15:0]      visit_now;             // no reset, taken with every grant
    logic [63:0]      word;
    logic [3:0][15:0] age;
    logic [3:0]       pair_hit;
    logic [3:0][63:0] pair_word;

    (* keep *)
    always_ff @(posedge clk) begin
        if (grant) begin
            visit_now <= now;
        end
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        assign pair_hit[pair]  = bank_copy[pair][2:1] == 2'(pair);
        assign pair_word[pair] = bank_copy[pair][0] ? bank_word[2 * pair + 1] : bank_word[2 * pair];
    end

    always_comb begin
        word = '0;
        for (int pair = 0; pair < 4; pair++) begin
            word |= {64{pair_hit[pair]}} & pair_word[pair];
        end
    end

    assign write_data = visit_now - 16'd16384;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign age[lane] = visit_now - word[16*lane +: 16];
        assign old_cells[lane] = age[lane][15] | age[lane][14];
    end

endmodule
