// Annulus test of passed events against the conic snapshot.
module contour_gate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pass_valid,
    input  logic [6:0]  pass_x,
    input  logic [6:0]  pass_y,
    input  logic        enable,
    input  logic [15:0] annulus,
    input  logic [79:0] snapshot,     // {a, b, d, e, f}, scale 2^12
    input  logic        cand_ready,
    output logic        cand_valid,
    output logic [6:0]  cand_x,
    output logic [6:0]  cand_y,
    output logic        cand_pushed,
    output logic        cand_dropped
);

    // STAGE 1: CAPTURE

    logic       capture_valid;
    logic       capture_load [4];           // copies of capture_valid, one per slice of stage 2
    logic [6:0] capture_x;
    logic [6:0] capture_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= pass_valid && enable;
        end
    end

    // Each slice of a stage's data loads on its own copy of the valid bit
    // before it, so that no valid flop drives a whole stage. The copies are
    // unpacked and kept, since synthesis merges equal registers. They carry
    // the reset as well: without it synthesis reads the array as a memory
    // and merges the copies all the same.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slice = 0; slice < 4; slice++) begin
                capture_load[slice] <= 1'b0;
            end
        end else begin
            for (int slice = 0; slice < 4; slice++) begin
                capture_load[slice] <= pass_valid && enable;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_valid) begin
            capture_x <= pass_x;
            capture_y <= pass_y;
        end
    end

    // STAGE 2: REGRESSOR

    // U = x - 64 and V = y - 64 in 7-bit two's complement are x and y with the top bit inverted.
    logic signed [6:0]  u;
    logic signed [6:0]  v;
    logic signed [13:0] u_squared;
    logic signed [13:0] v_squared;
    logic signed [13:0] uv_product;

    assign u = {~capture_x[6], capture_x[5:0]};
    assign v = {~capture_y[6], capture_y[5:0]};
    assign u_squared = u * u;
    assign v_squared = v * v;
    assign uv_product = u * v;

    logic               regressor_valid;
    logic               regressor_load [5];     // copies of regressor_valid, one per slice of stage 3
    logic [6:0]         regressor_x;
    logic [6:0]         regressor_y;
    logic signed [6:0]  regressor_u;
    logic signed [6:0]  regressor_v;
    logic signed [13:0] phi_conic;      // U*U - V*V
    logic signed [13:0] phi_cross;      // U*V
    logic signed [13:0] phi_square;     // V*V

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regressor_valid <= 1'b0;
        end else begin
            regressor_valid <= capture_valid && enable;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slice = 0; slice < 5; slice++) begin
                regressor_load[slice] <= 1'b0;
            end
        end else begin
            for (int slice = 0; slice < 5; slice++) begin
                regressor_load[slice] <= capture_valid && enable;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (capture_load[0]) begin
            regressor_x <= capture_x;
            regressor_y <= capture_y;
            regressor_u <= u;
            regressor_v <= v;
        end
        if (capture_load[1]) begin
            phi_conic <= u_squared - v_squared;
        end
        if (capture_load[2]) begin
            phi_cross <= uv_product;
        end
        if (capture_load[3]) begin
            phi_square <= v_squared;
        end
    end

    // STAGE 3: CARRY-SAVE PRODUCTS

    logic signed [15:0] theta_a;
    logic signed [15:0] theta_b;
    logic signed [15:0] theta_d;
    logic signed [15:0] theta_e;
    logic signed [15:0] theta_f;

    assign theta_a = snapshot[79:64];
    assign theta_b = snapshot[63:48];
    assign theta_d = snapshot[47:32];
    assign theta_e = snapshot[31:16];
    assign theta_f = snapshot[15:0];

    // One radix-4 Booth row of 17 bits, inverted for a negative digit, with its sign bit flipped. The +1 of each negation and the offset of each flipped sign bit are added back as constants.
    function automatic logic [16:0] booth_row(input logic [2:0] digit, input logic signed [15:0] multiplicand);
        logic        one;
        logic        two;
        logic [16:0] magnitude;
        one = digit[1] ^ digit[0];
        two = (digit == 3'b100) || (digit == 3'b011);
        magnitude = one ? 17'(multiplicand) : 17'd0;
        magnitude = two ? 17'(multiplicand) << 1 : magnitude;
        magnitude = digit[2] ? ~magnitude : magnitude;
        return {~magnitude[16], magnitude[15:0]};
    endfunction

    function automatic logic [31:0] sign_offset();
        logic [31:0] offset;
        offset = 32'd1 << 27;
        for (int digit = 0; digit < 7; digit++) begin
            offset = offset + (32'd2 << (16 + 2 * digit));
        end
        for (int digit = 0; digit < 4; digit++) begin
            offset = offset + (32'd2 << (22 + 2 * digit));
        end
        return -offset;
    endfunction

    localparam logic [31:0] SIGN_OFFSET = sign_offset();

    localparam int CONIC_ROW = 0;
    localparam int CROSS_ROW = 7;
    localparam int U_ROW = 14;
    localparam int V_ROW = 18;
    localparam int CONSTANT_ROW = 22;
    localparam int SQUARE_ROW = 23;
    localparam int SIGN_ROW = 24;
    localparam int ROWS = 28;
    localparam int LEVELS = 7;

    logic [14:0] conic_digits;
    logic [14:0] cross_digits;
    logic [8:0]  u_digits;
    logic [8:0]  v_digits;
    logic [31:0] conic_signs;
    logic [31:0] cross_signs;
    logic [31:0] u_signs;
    logic [31:0] v_signs;

    assign conic_digits = {phi_conic, 1'b0};
    assign cross_digits = {phi_cross, 1'b0};
    assign u_digits = {regressor_u[6], regressor_u, 1'b0};
    assign v_digits = {regressor_v[6], regressor_v, 1'b0};

    logic [31:0] product_rows [ROWS];

    // Rows of the sum
    for (genvar digit = 0; digit < 7; digit++) begin : g_wide_rows
        assign product_rows[CONIC_ROW + digit] = 32'(booth_row(conic_digits[2 * digit +: 3], theta_a)) << (2 * digit);
        assign product_rows[CROSS_ROW + digit] = 32'(booth_row(cross_digits[2 * digit +: 3], theta_b)) << (2 * digit);
        assign conic_signs[2 * digit] = conic_digits[2 * digit + 2];
        assign cross_signs[2 * digit] = cross_digits[2 * digit + 2];
        assign conic_signs[2 * digit + 1] = 1'b0;
        assign cross_signs[2 * digit + 1] = 1'b0;
    end

    assign conic_signs[31:14] = SIGN_OFFSET[31:14];
    assign cross_signs[31:14] = '0;

    for (genvar digit = 0; digit < 4; digit++) begin : g_narrow_rows
        assign product_rows[U_ROW + digit] = 32'(booth_row(u_digits[2 * digit +: 3], theta_d)) << (6 + 2 * digit);
        assign product_rows[V_ROW + digit] = 32'(booth_row(v_digits[2 * digit +: 3], theta_e)) << (6 + 2 * digit);
        assign u_signs[6 + 2 * digit] = u_digits[2 * digit + 2];
        assign v_signs[6 + 2 * digit] = v_digits[2 * digit + 2];
        assign u_signs[7 + 2 * digit] = 1'b0;
        assign v_signs[7 + 2 * digit] = 1'b0;
    end

    assign u_signs[5:0] = '0;
    assign v_signs[5:0] = '0;
    assign u_signs[31:14] = '0;
    assign v_signs[31:14] = '0;

    assign product_rows[CONSTANT_ROW] = 32'({~theta_f[15], theta_f[14:0]}) << 12;
    assign product_rows[SQUARE_ROW] = 32'(phi_square) << 12;
    assign product_rows[SIGN_ROW] = conic_signs;
    assign product_rows[SIGN_ROW + 1] = cross_signs;
    assign product_rows[SIGN_ROW + 2] = u_signs;
    assign product_rows[SIGN_ROW + 3] = v_signs;

    // Carry-save tree
    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int step = 0; step < level; step++) begin
            rows = 2 * (rows / 3) + rows % 3;
        end
        return rows;
    endfunction

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int GROUPS = rows_at(level) / 3;
        localparam int PASSED = rows_at(level) % 3;

        logic [31:0] rows_in [ROWS];
        logic [31:0] rows_out [ROWS];

        if (level == 0) begin : g_first
            assign rows_in = product_rows;
        end else begin : g_next
            assign rows_in = g_level[level - 1].rows_out;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
            logic [31:0] first;
            logic [31:0] second;
            logic [31:0] third;

            assign first = rows_in[3 * group];
            assign second = rows_in[3 * group + 1];
            assign third = rows_in[3 * group + 2];
            assign rows_out[2 * group] = first ^ second ^ third;
            assign rows_out[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end

        for (genvar row = 0; row < PASSED; row++) begin : g_pass
            assign rows_out[2 * GROUPS + row] = rows_in[3 * GROUPS + row];
        end

        for (genvar row = 2 * GROUPS + PASSED; row < ROWS; row++) begin : g_unused
            assign rows_out[row] = '0;
        end
    end

    logic        product_valid;
    logic        product_load [3];          // copies of product_valid, one per slice of stage 4
    logic [6:0]  product_x;
    logic [6:0]  product_y;
    logic [31:0] partial_sum;
    logic [31:0] partial_carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= regressor_valid && enable;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slice = 0; slice < 3; slice++) begin
                product_load[slice] <= 1'b0;
            end
        end else begin
            for (int slice = 0; slice < 3; slice++) begin
                product_load[slice] <= regressor_valid && enable;
            end
        end
    end

    logic [31:0] tree_sum;
    logic [31:0] tree_carry;

    assign tree_sum = g_level[LEVELS - 1].rows_out[0];
    assign tree_carry = g_level[LEVELS - 1].rows_out[1];

    always_ff @(posedge clk) begin
        if (regressor_load[0]) begin
            product_x <= regressor_x;
            product_y <= regressor_y;
        end
        if (regressor_load[1]) begin
            partial_sum[15:0] <= tree_sum[15:0];
        end
        if (regressor_load[2]) begin
            partial_sum[31:16] <= tree_sum[31:16];
        end
        if (regressor_load[3]) begin
            partial_carry[15:0] <= tree_carry[15:0];
        end
        if (regressor_load[4]) begin
            partial_carry[31:16] <= tree_carry[31:16];
        end
    end

    // STAGE 4: DISTANCE

    // Carry-select add, so the longest carry chain is 16 bits.
    logic [16:0] low_sum;
    logic [15:0] high_sum;
    logic [15:0] high_sum_carry;

    assign low_sum = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
    assign high_sum = partial_sum[31:16] + partial_carry[31:16];
    assign high_sum_carry = partial_sum[31:16] + partial_carry[31:16] + 16'd1;

    logic               distance_valid;
    logic [6:0]         distance_x;
    logic [6:0]         distance_y;
    logic signed [31:0] distance;       // DG, scale 2^24

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
        end else begin
            distance_valid <= product_valid && enable;
        end
    end

    always_ff @(posedge clk) begin
        if (product_load[0]) begin
            distance_x <= product_x;
            distance_y <= product_y;
        end
        if (product_load[1]) begin
            distance[15:0] <= low_sum[15:0];
        end
        if (product_load[2]) begin
            distance[31:16] <= low_sum[16] ? high_sum_carry : high_sum;
        end
    end

    // STAGE 5: COMPARE

    logic signed [31:0] limit;
    logic signed [31:0] negative_limit;
    logic               in_annulus;

    assign limit = {8'd0, annulus, 8'd0};
    assign negative_limit = -limit;
    assign in_annulus = (distance <= limit) && (distance >= negative_limit);

    // CANDIDATE QUEUE

    candidate_queue u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (!enable),
        .push_valid   (distance_valid && enable && in_annulus),
        .push_x       (distance_x),
        .push_y       (distance_y),
        .pop_ready    (cand_ready),
        .pop_valid    (cand_valid),
        .pop_x        (cand_x),
        .pop_y        (cand_y),
        .pushed       (cand_pushed),
        .dropped      (cand_dropped)
    );

endmodule
