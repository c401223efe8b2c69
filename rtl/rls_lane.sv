// Signed 32x32 multiplier lane of the RLS engine with its accumulate stage.
module rls_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               run,
    input  logic signed [31:0] operand_a,
    input  logic signed [31:0] operand_b,
    input  logic               gain_first,
    input  logic               gain_add,
    input  logic               gain_last,
    input  logic               pass,
    input  logic               outer,
    input  logic               step,
    input  logic               update,
    input  logic               theta,
    input  logic signed [31:0] base,         // P' for update, THETA for theta
    input  logic [3:0]         outer_shift,  // n - 16 from the reciprocal
    output logic signed [63:0] product,
    output logic signed [63:0] accumulator,
    output logic signed [31:0] result,
    output logic signed [31:0] outer_value   // H = sat32(product >>> n)
);

    localparam logic signed [31:0] MOST  = 32'sh7FFF_FFFF;
    localparam logic signed [31:0] LEAST = 32'sh8000_0000;

    logic               product_clock;
    logic               accumulator_clock;
    logic               accumulator_load;
    logic signed [47:0] term;
    logic signed [47:0] addend;
    logic signed [47:0] sum;
    logic signed [47:0] sum_scaled;
    logic signed [47:0] outer_wide;
    logic signed [63:0] accumulator_next;

    // PRODUCT STAGE
    cell_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (run),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    always_ff @(posedge product_clock or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= operand_a * operand_b;
        end
    end

    // ACCUMULATE STAGE
    // Every sum fits 48 bits: gain and error sums stay below 2^46, and the
    // theta update, the largest of the others, below 2^47.
    always_comb begin
        term = product[47:0];
        if (theta) begin
            term = product[63:16];
        end else if (step || update) begin
            term = 48'(signed'(product[63:30]));
        end
    end

    always_comb begin
        addend = '0;
        if (gain_add || gain_last) begin
            addend = accumulator[47:0];
        end else if (update || theta) begin
            addend = 48'(base);
        end
    end

    assign sum        = addend + (term ^ {48{update}}) + 48'(update);
    assign sum_scaled = gain_last ? sum >>> 12 : sum;

    // A value fits 32 bits when its bits 47 to 31 are all equal.
    always_comb begin
        result = sum_scaled[31:0];
        if (sum_scaled[47:31] != {17{sum_scaled[47]}}) begin
            result = sum_scaled[47] ? LEAST : MOST;
        end
    end

    always_comb begin
        accumulator_next = 64'(sum);
        if (pass) begin
            accumulator_next = product;
        end else if (outer) begin
            accumulator_next = 64'(outer_value);
        end
    end

    assign accumulator_load = gain_first || gain_add || gain_last || pass || outer;

    cell_clock_gate u_accumulator_gate (
        .clk     (clk),
        .enable  (accumulator_load),
        .scan_en (scan_en),
        .gclk    (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
        end else begin
            accumulator <= accumulator_next;
        end
    end

    // H, READ BY THE NEXT-BUT-ONE ISSUE OR HELD IN THE ACCUMULATOR
    assign outer_wide = signed'(product[63:16]) >>> outer_shift;

    always_comb begin
        outer_value = outer_wide[31:0];
        if (outer_wide[47:31] != {17{outer_wide[47]}}) begin
            outer_value = outer_wide[47] ? LEAST : MOST;
        end
    end

endmodule
