// Signed 32x32 multiplier lane of the RLS engine with its accumulate stage.
module rls_lane (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               run,
    input  logic signed [31:0] operand_a,
    input  logic signed [31:0] operand_b,
    input  logic               gain_first,
    input  logic [3:0]         gain_add,      // one copy per 16-bit slice
    input  logic [3:0]         gain_last,
    input  logic               pass,
    input  logic [3:0]         hold,          // keep H in the accumulator
    input  logic               step,
    input  logic [3:0]         update,
    input  logic [3:0]         theta,
    input  logic signed [31:0] base,          // P' for update, THETA for theta
    input  logic [3:0]         outer_shift,   // n - 16 from the reciprocal
    output logic [63:0]        product_sum,
    output logic [63:0]        product_carry,
    output logic signed [63:0] accumulator,
    output logic signed [31:0] result
);

    localparam logic signed [31:0] MOST  = 32'sh7FFF_FFFF;
    localparam logic signed [31:0] LEAST = 32'sh8000_0000;
    localparam int                 ROWS  = 18;

    // BOOTH PARTIAL PRODUCTS
    // Each row is |d| * A in 33 bits with its sign bit inverted, which adds
    // 2^32 to the row. The constant row takes those offsets back, and the
    // negation row holds the +1 of every negative digit.
    logic [ROWS-1:0][63:0] partial;
    logic [63:0]           negation;
    logic [32:0]           multiplicand;
    logic [32:0]           multiplicand_twice;
    logic [63:0]           offset;

    assign multiplicand       = {operand_a[31], operand_a};
    assign multiplicand_twice = {operand_a, 1'b0};

    always_comb begin
        offset = '0;
        for (int k = 0; k < 16; k++) begin
            offset = offset - (64'd1 << (32 + 2 * k));
        end
    end

    for (genvar k = 0; k < 16; k++) begin : g_booth
        logic        low;
        logic        middle;
        logic        high;
        logic        single;
        logic        double;
        logic        negative;
        logic [32:0] magnitude;
        logic [32:0] row;

        assign low      = (k == 0) ? 1'b0 : operand_b[2 * k - 1];
        assign middle   = operand_b[2 * k];
        assign high     = operand_b[2 * k + 1];
        assign single   = middle ^ low;
        assign double   = (high && !middle && !low) || (!high && middle && low);
        assign negative = high && !(middle && low);

        assign magnitude = ({33{single}} & multiplicand) | ({33{double}} & multiplicand_twice);
        assign row       = magnitude ^ {33{negative}};

        assign partial[k]      = 64'({~row[32], row[31:0]}) << (2 * k);
        assign negation[2 * k] = negative;

        if (k < 15) begin : g_gap
            assign negation[2 * k + 1] = 1'b0;
        end
    end

    assign negation[63:31] = '0;
    assign partial[16]     = negation;
    assign partial[17]     = offset;

    // CARRY-SAVE TREE
    logic [63:0] tree_sum;
    logic [63:0] tree_carry;

    rls_compress #(
        .ROWS  (ROWS),
        .WIDTH (64)
    ) u_tree (
        .rows  (partial),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    // PRODUCT STAGE
    logic product_clock;

    cell_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (run),
        .scan_en (scan_en),
        .gclk    (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product_sum   <= tree_sum;
        product_carry <= tree_carry;
    end

    // ACCUMULATE STAGE
    // The update step uses P' - floor(X / 2^30) = floor((P' * 2^30 + 2^30 - 1 - X) / 2^30),
    // so the negated product needs no add of its own: both rows are inverted
    // and the two +1 go into the free carry bit and the carry input.
    // Each 16-bit slice of the stage takes its own copy of the controls.
    logic [63:0]        theta_addend;
    logic [63:0]        update_addend;
    logic [63:0]        addend;
    logic [63:0]        row_sum;
    logic [63:0]        row_carry;
    logic [63:0]        merged_sum;
    logic [63:0]        majority;
    logic [63:0]        merged_carry;
    logic signed [63:0] total;
    logic [3:0]         shift;
    logic signed [47:0] scaled;
    logic signed [47:0] gain_scaled;
    logic signed [31:0] scaled_result;
    logic signed [31:0] gain_result;
    logic [63:0]        held_result;
    logic [63:0]        accumulator_next;
    logic               accumulator_clock;
    logic               accumulator_load;

    assign theta_addend  = {48'(base), 16'd0};
    assign update_addend = {34'(base), 30'h3FFF_FFFF};

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            addend[16 * slice +: 16] = '0;
            if (gain_add[slice] || gain_last[slice]) begin
                addend[16 * slice +: 16] = accumulator[16 * slice +: 16];
            end else if (theta[slice]) begin
                addend[16 * slice +: 16] = theta_addend[16 * slice +: 16];
            end else if (update[slice]) begin
                addend[16 * slice +: 16] = update_addend[16 * slice +: 16];
            end
            row_sum[16 * slice +: 16]   = product_sum[16 * slice +: 16] ^ {16{update[slice]}};
            row_carry[16 * slice +: 16] = product_carry[16 * slice +: 16] ^ {16{update[slice]}};
        end
    end

    assign merged_sum   = addend ^ row_sum ^ row_carry;
    assign majority     = (addend & row_sum) | (addend & row_carry) | (row_sum & row_carry);
    assign merged_carry = {majority[62:0], update[0]};
    assign total        = merged_sum + merged_carry + 64'(update[0]);

    // Shift beyond the first 16 bits: 0 for theta, 14 for update and step, n - 16 for H
    always_comb begin
        shift = outer_shift;
        if (theta[0]) begin
            shift = '0;
        end else if (update[0] || step) begin
            shift = 4'd14;
        end
    end

    assign scaled      = signed'(total[63:16]) >>> shift;
    assign gain_scaled = total[59:12];

    // A value fits 32 bits when its bits 47 to 31 are all equal.
    always_comb begin
        scaled_result = scaled[31:0];
        if (scaled[47:31] != {17{scaled[47]}}) begin
            scaled_result = scaled[47] ? LEAST : MOST;
        end
    end

    always_comb begin
        gain_result = gain_scaled[31:0];
        if (gain_scaled[47:31] != {17{gain_scaled[47]}}) begin
            gain_result = gain_scaled[47] ? LEAST : MOST;
        end
    end

    assign result[15:0]  = gain_last[0] ? gain_result[15:0] : scaled_result[15:0];
    assign result[31:16] = gain_last[1] ? gain_result[31:16] : scaled_result[31:16];

    assign held_result = 64'(scaled_result);

    always_comb begin
        for (int slice = 0; slice < 4; slice++) begin
            accumulator_next[16 * slice +: 16] = hold[slice] ? held_result[16 * slice +: 16] : total[16 * slice +: 16];
        end
    end

    assign accumulator_load = gain_first || gain_add[0] || gain_last[0] || pass || hold[0];

    cell_clock_gate u_accumulator_gate (
        .clk     (clk),
        .enable  (accumulator_load),
        .scan_en (scan_en),
        .gclk    (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock) begin
        accumulator <= accumulator_next;
    end

endmodule
