// One 512x64 single-port SRAM bank with its port registers and read-capture flops.
module sram_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        enable_next,
    input  logic        read_next,
    input  logic        write_next,
    input  logic [8:0]  address_next,
    input  logic [15:0] data_next,        // same value for every lane
    input  logic [3:0]  lane_mask_next,
    output logic        write_enable,
    output logic [63:0] read_word
);

    // PORT REGISTERS
    logic        enable_q;
    logic        read_q;
    logic        write_q;
    logic [8:0]  address_q;              // no reset, used only with enable_q
    logic [15:0] data_q;                 // no reset, used only with write_q
    logic [3:0]  lane_mask_q;            // no reset, used only with write_q

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            read_q   <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            enable_q <= enable_next;
            read_q   <= read_next;
            write_q  <= write_next;
        end
    end

    always_ff @(posedge clk) begin
        address_q   <= address_next;
        data_q      <= data_next;
        lane_mask_q <= lane_mask_next;
    end

    assign write_enable = write_q;

    // MACRO
    logic        macro_enable;
    logic [63:0] macro_data;
    logic [63:0] macro_mask;
    logic [63:0] macro_read;

    assign macro_enable = enable_q & ~test_mode;
    assign macro_data = {4{data_q}};
    assign macro_mask = {{16{lane_mask_q[3]}}, {16{lane_mask_q[2]}}, {16{lane_mask_q[1]}}, {16{lane_mask_q[0]}}};

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (write_q),
        .A_REN       (read_q),
        .A_ADDR      (address_q),
        .A_DIN       (macro_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read),
        .A_BM        (macro_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ CAPTURE
    // The flops sample the macro output one cycle after each read and sit
    // directly on its pins, because the clock-to-output leaves no room for logic.
    logic capture_enable;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 1'b0;
        end else begin
            capture_enable <= enable_q & read_q;
        end
    end

    cell_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_enable),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    // no reset: 64 data flops, read only after a capture
    always_ff @(posedge capture_clk) begin
        read_word <= macro_read;
    end

endmodule
