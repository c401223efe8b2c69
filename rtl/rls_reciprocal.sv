// Reciprocal of W by seed table and one Newton-Raphson step.
module rls_reciprocal (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [1:0]  square,        // residual_max squared into the product register
    input  logic [15:0] residual_max,
    input  logic        seed_load,
    input  logic [1:0]  product_load,  // one copy per half of the multiplicand
    input  logic        refine_load,
    input  logic        refined_load,
    input  logic [30:0] weight,
    output logic [31:0] square_value,
    output logic [3:0]  exponent,      // n - 16
    output logic [30:0] refined_now,   // Y1
    output logic [30:0] refined_held
);

    logic        seed_clock;
    logic        product_clock;
    logic        refined_clock;
    logic        zero8;
    logic        zero4;
    logic        zero2;
    logic        zero1;
    logic [30:0] shifted8;
    logic [30:0] shifted4;
    logic [30:0] shifted2;
    logic [30:0] normalized;
    logic [15:0] seed_next;
    logic [14:0] leading;        // one-hot leading one of W, bits 16 to 30
    logic [7:0]  seed_index;
    logic [29:0] mantissa;       // M[29:0], M[30] is always 1
    logic [15:0] seed;
    logic [30:0] square_a;
    logic [30:0] mantissa_a;
    logic [30:0] factor_a;
    logic [15:0] factor_b;
    logic [46:0] product;
    logic [46:0] refined;

    // NORMALIZE AND SEED
    // W is at least 2^16, so the four steps never shift by more than 14.
    assign zero8      = weight[30:23] == '0;
    assign shifted8   = zero8 ? weight << 8 : weight;
    assign zero4      = shifted8[30:27] == '0;
    assign shifted4   = zero4 ? shifted8 << 4 : shifted8;
    assign zero2      = shifted4[30:29] == '0;
    assign shifted2   = zero2 ? shifted4 << 2 : shifted4;
    assign zero1      = !shifted2[30];
    assign normalized = zero1 ? shifted2 << 1 : shifted2;

    // The table index is taken straight from W by the one-hot leading one,
    // which is shorter than waiting for the normalizing shifts.
    for (genvar n = 16; n <= 30; n++) begin : g_leading
        if (n == 30) begin : g_top
            assign leading[n - 16] = weight[30];
        end else begin : g_below
            assign leading[n - 16] = weight[n] && !(|weight[30:n + 1]);
        end
    end

    always_comb begin
        seed_index = '0;
        for (int n = 16; n <= 30; n++) begin
            seed_index |= {8{leading[n - 16]}} & weight[n - 1 -: 8];
        end
    end

    rls_seed_table u_seed_table (
        .index (seed_index),
        .seed  (seed_next)
    );

    cell_clock_gate u_seed_gate (
        .clk     (clk),
        .enable  (seed_load),
        .scan_en (scan_en),
        .gclk    (seed_clock)
    );

    always_ff @(posedge seed_clock) begin
        mantissa <= normalized[29:0];
        seed     <= seed_next;
        exponent <= 4'd14 - {zero8, zero4, zero2, zero1};
    end

    // NARROW MULTIPLIER
    // The refine step takes 2^31 - 1 - T = ~T and adds the missing Y0 when
    // Y is formed, so no subtraction sits in front of the multiplier. Each
    // half of A takes its own copy of the selects.
    assign square_a   = 31'(residual_max);
    assign mantissa_a = {1'b1, mantissa};

    always_comb begin
        factor_a = ~product[46:16];
        factor_b = seed;
        if (square[0]) begin
            factor_a[15:0] = square_a[15:0];
            factor_b       = residual_max;
        end else if (product_load[0]) begin
            factor_a[15:0] = mantissa_a[15:0];
        end
        if (square[1]) begin
            factor_a[30:16] = square_a[30:16];
        end else if (product_load[1]) begin
            factor_a[30:16] = mantissa_a[30:16];
        end
    end

    cell_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (square[0] || product_load[0] || refine_load),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product <= factor_a * factor_b;
    end

    assign square_value = product[31:0];

    // RESULT
    assign refined     = product + 47'(seed);
    assign refined_now = refined[46:16];

    cell_clock_gate u_refined_gate (
        .clk     (clk),
        .enable  (refined_load),
        .scan_en (scan_en),
        .gclk    (refined_clock)
    );

    always_ff @(posedge refined_clock) begin
        refined_held <= refined_now;
    end

endmodule
