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

    logic [13:0] entry [DEPTH];     // {x, y}
    logic [3:0]  write_index;
    logic [3:0]  read_index;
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
        if (accept) begin
            entry[write_index] <= {push_x, push_y};
        end
    end

    // POINTERS AND COUNT

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 4'd0;
            read_index  <= 4'd0;
            count       <= 5'd0;
        end else if (flush) begin
            write_index <= 4'd0;
            read_index  <= 4'd0;
            count       <= 5'd0;
        end else begin
            if (accept) begin
                write_index <= write_index + 4'd1;
            end
            if (pop) begin
                read_index <= read_index + 4'd1;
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
