// Sixteen-entry queue of gate candidates for the RLS engine.
module candidate_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       flush,
    input  logic       push_valid,
    input  logic [6:0] push_x,
    input  logic [6:0] push_y,
    input  logic       pop_ready,
    output logic       pop_valid,
    output logic [6:0] pop_x,
    output logic [6:0] pop_y,
    output logic       pushed,
    output logic       dropped
);

    localparam int DEPTH = 16;
    // One slot more than the queue holds: the slot at write_index is always
    // free, so it takes every offered candidate, and only the index waits for
    // the accept decision, which depends on the engine taking the head when
    // the queue is full. The engine's ready then reaches ten pointer and count
    // flops and not the 224 storage flops.
    localparam int SLOTS = DEPTH + 1;

    logic [13:0] entry [SLOTS];     // {x, y}
    logic [4:0]  write_index;
    logic [4:0]  read_index;
    logic [4:0]  count;

    // HANDSHAKE

    logic pop;
    logic full;
    logic offered;
    logic accept;

    assign pop_valid = count != 5'd0;
    assign pop = pop_valid && pop_ready;
    assign full = count == 5'(DEPTH);

    assign offered = push_valid && !flush;

    // A full queue still takes a candidate when the engine takes the head at the same edge.
    assign accept = offered && (!full || pop);

    assign pop_x = entry[read_index][13:7];
    assign pop_y = entry[read_index][6:0];

    // STORAGE

    always_ff @(posedge clk) begin
        if (offered) begin
            entry[write_index] <= {push_x, push_y};
        end
    end

    // POINTERS AND COUNT

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 5'd0;
            read_index  <= 5'd0;
            count       <= 5'd0;
        end else if (flush) begin
            write_index <= 5'd0;
            read_index  <= 5'd0;
            count       <= 5'd0;
        end else begin
            if (accept) begin
                write_index <= (write_index == 5'(SLOTS - 1)) ? 5'd0 : write_index + 5'd1;
            end
            if (pop) begin
                read_index <= (read_index == 5'(SLOTS - 1)) ? 5'd0 : read_index + 5'd1;
            end
            count <= count + 5'(accept) - 5'(pop);
        end
    end

    // COUNTER PULSES

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pushed  <= 1'b0;
            dropped <= 1'b0;
        end else begin
            pushed  <= accept;
            dropped <= offered && !accept;
        end
    end

endmodule
