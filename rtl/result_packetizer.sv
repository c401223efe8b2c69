// Twelve-word result FIFO that drives the result stream from its head register.
module result_packetizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        res_wr_valid,
    input  logic [31:0] res_wr_data,
    input  logic        res_wr_last,
    output logic        res_room,
    input  logic        res_ready,
    output logic        res_valid,
    output logic [31:0] res_data,
    output logic        res_last
);

    // The head register holds the twelfth word, so the buffer behind it has eleven.
    localparam int BUFFER_DEPTH = 11;
    localparam int ROOM_WORDS = 6;
    localparam int FIFO_DEPTH = BUFFER_DEPTH + 1;

    logic [32:0]             buffer [BUFFER_DEPTH];   // {last, data}
    logic [3:0]              write_index;
    logic [BUFFER_DEPTH-1:0] read_select;             // one-hot read index
    logic [3:0]              buffer_count;

    // HANDSHAKE

    logic pop;
    logic head_free;
    logic buffer_empty;
    logic refill;
    logic bypass;
    logic buffer_write;

    assign pop = res_valid && res_ready;
    assign head_free = !res_valid || pop;
    assign buffer_empty = buffer_count == 4'd0;
    assign refill = head_free && !buffer_empty;
    assign bypass = head_free && buffer_empty && res_wr_valid;
    assign buffer_write = res_wr_valid && !bypass;

    // BUFFER

    // The free slot at write_index takes every offered word; only the index
    // waits for the bypass decision. So res_ready reaches four index flops
    // and not the 396 storage flops. A bypassed word stays in the free slot
    // unread and is overwritten by the next word.
    always_ff @(posedge clk) begin
        if (res_wr_valid) begin
            buffer[write_index] <= {res_wr_last, res_wr_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 4'd0;
        end else if (buffer_write) begin
            write_index <= write_index == 4'(BUFFER_DEPTH - 1) ? 4'd0 : write_index + 4'd1;
        end
    end

    // The read index is kept one-hot, so that each of its flops selects one
    // buffer entry and no flop drives the whole multiplexer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= BUFFER_DEPTH'(1);
        end else if (refill) begin
            read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
        end
    end

    logic [32:0] buffer_head;

    always_comb begin
        buffer_head = '0;
        for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
            buffer_head |= {33{read_select[entry]}} & buffer[entry];
        end
    end

    logic [3:0] buffer_count_next;

    assign buffer_count_next = buffer_count + 4'(buffer_write) - 4'(refill);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 4'd0;
        end else begin
            buffer_count <= buffer_count_next;
        end
    end

    // HEAD REGISTER

    logic valid_next;

    assign valid_next = refill || bypass || (res_valid && !pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last  <= 1'b0;
        end else if (refill) begin
            res_valid <= 1'b1;
            res_last  <= buffer_head[32];
        end else begin
            res_valid <= valid_next;
            if (bypass) begin
                res_last <= res_wr_last;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refill) begin
            res_data <= buffer_head[31:0];
        end else if (bypass) begin
            res_data <= res_wr_data;
        end
    end

    // ROOM

    // Room is registered from the next fill level, so a word written at an edge is counted from the following cycle.
    logic [4:0] fill_next;

    assign fill_next = 5'(buffer_count_next) + 5'(valid_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_room <= 1'b1;
        end else begin
            res_room <= fill_next <= 5'(FIFO_DEPTH - ROOM_WORDS);
        end
    end

endmodule
