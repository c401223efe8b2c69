// Asynchronous FIFO in flip-flops with Gray pointers crossing both ways.
module async_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 4
) (
    // WRITE SIDE
    input  logic                             wr_clk,
    input  logic                             wr_rst_n,
    input  logic                             wr_open,    // reader out of reset and not blocked
    input  logic                             wr_clear,   // reader gone, hold pointers at zero
    input  logic                             scan_en,
    input  logic                             wr_valid,
    input  logic [WIDTH-1:0]                 wr_data,
    output logic                             wr_ready,
    output logic [DEPTH_LOG2:0]              wr_count,
    output logic [(WIDTH<<DEPTH_LOG2)-1:0]   wr_words,

    // READ SIDE
    input  logic                             rd_clk,
    input  logic                             rd_rst_n,
    input  logic                             rd_open,    // writer out of reset and not blocked
    input  logic                             rd_clear,   // writer gone, hold pointers at zero
    input  logic                             rd_take,
    output logic                             rd_valid,
    output logic [WIDTH-1:0]                 rd_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic                  push;
    logic [DEPTH_LOG2:0]   wr_binary;
    logic [DEPTH_LOG2:0]   wr_binary_next;
    logic [DEPTH_LOG2:0]   wr_gray;
    logic [DEPTH_LOG2:0]   wr_gray_next;
    logic [DEPTH_LOG2:0]   rd_gray_synced;
    logic [DEPTH_LOG2:0]   rd_gray_seen;
    logic [DEPTH_LOG2:0]   rd_gray_full;
    logic                  full_next;

    logic                  pop;
    logic [DEPTH_LOG2:0]   rd_binary;
    logic [DEPTH_LOG2:0]   rd_binary_next;
    logic [DEPTH_LOG2:0]   rd_gray;
    logic [DEPTH-1:0]      rd_select;      // one-hot read index
    logic [DEPTH_LOG2:0]   wr_gray_synced;
    logic [DEPTH_LOG2:0]   wr_gray_seen;

    // WRITE POINTER
    assign push = wr_valid && wr_ready;
    assign wr_binary_next = wr_binary + {{DEPTH_LOG2{1'b0}}, push};
    assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_clear) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_gray_next;
        end
    end

    assign wr_count = wr_binary;

    // READ POINTER INTO WRITE DOMAIN
    // The third stage is cleared while the reader is gone. A pointer that the
    // reader's reset drops to zero therefore shows up no earlier than the
    // synchronized reset that blocks this side.
    for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : g_rd_sync
        cell_sync2 u_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[bit_index]),
            .q     (rd_gray_synced[bit_index])
        );
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_seen <= '0;
        end else if (wr_clear) begin
            rd_gray_seen <= '0;
        end else begin
            rd_gray_seen <= rd_gray_synced;
        end
    end

    // FULL FLAG
    assign rd_gray_full = {~rd_gray_seen[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_seen[DEPTH_LOG2-2:0]};
    assign full_next = (wr_gray_next == rd_gray_full);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ready <= 1'b0;
        end else begin
            wr_ready <= wr_open && !full_next;
        end
    end

    // WORD STORAGE
    for (genvar word_index = 0; word_index < DEPTH; word_index++) begin : g_word
        logic             word_enable;
        logic             word_clock;
        logic [WIDTH-1:0] word;

        assign word_enable = push && (wr_binary[DEPTH_LOG2-1:0] == word_index);

        cell_clock_gate u_gate (
            .clk     (wr_clk),
            .enable  (word_enable),
            .scan_en (scan_en),
            .gclk    (word_clock)
        );

        always_ff @(posedge word_clock) begin
            word <= wr_data;
        end

        assign wr_words[word_index*WIDTH +: WIDTH] = word;
    end

    // WRITE POINTER INTO READ DOMAIN
    for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : g_wr_sync
        cell_sync2 u_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_gray_synced[bit_index])
        );
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= '0;
        end else if (rd_clear) begin
            wr_gray_seen <= '0;
        end else begin
            wr_gray_seen <= wr_gray_synced;
        end
    end

    // READ POINTER
    assign rd_valid = rd_open && (rd_gray != wr_gray_seen);
    assign pop = rd_valid && rd_take;
    assign rd_binary_next = rd_binary + {{DEPTH_LOG2{1'b0}}, pop};

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_clear) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // READ DATA
    // A one-hot copy of the read index selects the word, so that each of its
    // flops drives one word's gates and no flop drives the whole multiplexer.
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_select <= DEPTH'(1);
        end else if (rd_clear) begin
            rd_select <= DEPTH'(1);
        end else if (pop) begin
            rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
        end
    end

    always_comb begin
        rd_data = '0;
        for (int word_index = 0; word_index < DEPTH; word_index++) begin
            rd_data |= {WIDTH{rd_select[word_index]}} & wr_words[word_index*WIDTH +: WIDTH];
        end
    end

endmodule
