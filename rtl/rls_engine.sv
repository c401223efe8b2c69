// Recursive least-squares fit of the pupil conic, one candidate per frame.
module rls_engine #(
    parameter int LANES = 5
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cand_valid,
    input  logic [6:0]  cand_x,
    input  logic [6:0]  cand_y,
    output logic        cand_ready,
    input  logic        enable,
    input  logic [15:0] residual_max,
    input  logic [15:0] init_d,
    input  logic [15:0] init_e,
    input  logic [15:0] init_f,
    input  logic        cand_dropped,
    input  logic        res_room,
    output logic [79:0] snapshot,
    output logic        res_wr_valid,
    output logic [31:0] res_wr_data,
    output logic        res_wr_last,
    output logic        update_done,
    output logic        reject_done,
    output logic        engine_enabled
);

    localparam logic signed [31:0] P0        = 32'sd262144;
    localparam logic signed [31:0] THETA_A   = 32'sd134217728;  // a = 0.5
    localparam logic signed [31:0] MOST      = 32'sh7FFF_FFFF;
    localparam logic signed [31:0] LEAST     = 32'sh8000_0000;
    localparam int                 FORGET    = 6;
    localparam logic [19:0]        DIAGONAL     = {4'd14, 4'd12, 4'd9, 4'd5, 4'd0};
    localparam logic [14:0]        ON_DIAGONAL  = 15'b101_0010_0010_0001;

    // FRAME TABLE
    logic [4:0]             count;
    logic [4:0]             address;
    logic                   take_next;
    logic [LANES-1:0]       issue_gain;
    logic [LANES-1:0]       issue_error;
    logic [LANES-1:0]       issue_quad;
    logic [LANES-1:0]       issue_square;
    logic [LANES-1:0]       issue_bound;
    logic [LANES-1:0]       issue_outer;
    logic [LANES-1:0]       issue_update_acc;
    logic [LANES-1:0]       issue_update_prod;
    logic [LANES-1:0]       issue_step;
    logic [LANES-1:0]       issue_theta;
    logic [LANES-1:0]       issue_flag;
    logic [LANES-1:0][14:0] issue_entry_select;
    logic [LANES-1:0][4:0]  issue_row_select;
    logic [LANES-1:0][4:0]  issue_col_select;
    logic [LANES-1:0][14:0] writeback_select;
    logic [LANES-1:0][14:0] prepare_update_select;
    logic [LANES-1:0][4:0]  prepare_theta_select;
    logic [LANES-1:0]       finish_gain_first;
    logic [LANES-1:0]       finish_gain_add;
    logic [LANES-1:0]       finish_gain_last;
    logic [LANES-1:0]       finish_pass;
    logic [LANES-1:0]       finish_hold;
    logic [LANES-1:0]       finish_step;
    logic [LANES-1:0]       finish_update;
    logic [LANES-1:0]       finish_theta;
    logic [LANES-1:0]       finish_reduce;
    logic [LANES-1:0][14:0] finish_update_select;
    logic [LANES-1:0][4:0]  finish_theta_select;
    logic [LANES-1:0][4:0]  finish_gain_select;
    logic                   reduce_first;
    logic                   load_e;
    logic                   load_w;
    logic                   recip_seed;
    logic                   recip_product;
    logic                   recip_refine;
    logic                   load_refined;
    logic                   compare;
    logic                   write_valid;
    logic                   snapshot_load;
    logic                   frame_last;
    logic [2:0]             write_word;
    logic [2:0]             square_lane;
    logic [2:0]             bound_lane;

    rls_frame_table #(
        .LANES (LANES)
    ) u_frame_table (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .take_next             (take_next),
        .address               (address),
        .issue_gain            (issue_gain),
        .issue_error           (issue_error),
        .issue_quad            (issue_quad),
        .issue_square          (issue_square),
        .issue_bound           (issue_bound),
        .issue_outer           (issue_outer),
        .issue_update_acc      (issue_update_acc),
        .issue_update_prod     (issue_update_prod),
        .issue_step            (issue_step),
        .issue_theta           (issue_theta),
        .issue_flag            (issue_flag),
        .issue_entry_select    (issue_entry_select),
        .issue_row_select      (issue_row_select),
        .issue_col_select      (issue_col_select),
        .writeback_select      (writeback_select),
        .prepare_update_select (prepare_update_select),
        .prepare_theta_select  (prepare_theta_select),
        .finish_gain_first     (finish_gain_first),
        .finish_gain_add       (finish_gain_add),
        .finish_gain_last      (finish_gain_last),
        .finish_pass           (finish_pass),
        .finish_hold           (finish_hold),
        .finish_step           (finish_step),
        .finish_update         (finish_update),
        .finish_theta          (finish_theta),
        .finish_reduce         (finish_reduce),
        .finish_update_select  (finish_update_select),
        .finish_theta_select   (finish_theta_select),
        .finish_gain_select    (finish_gain_select),
        .reduce_first          (reduce_first),
        .load_e                (load_e),
        .load_w                (load_w),
        .recip_seed            (recip_seed),
        .recip_product         (recip_product),
        .recip_refine          (recip_refine),
        .load_refined          (load_refined),
        .compare               (compare),
        .write_valid           (write_valid),
        .snapshot_load         (snapshot_load),
        .frame_last            (frame_last),
        .write_word            (write_word),
        .square_lane           (square_lane),
        .bound_lane            (bound_lane)
    );

    // SEQUENCER
    // Count 0 is the idle state and also the first cycle of a frame, the
    // one in which the candidate is taken. The table row of the next cycle
    // is read ahead and registered, and the late decisions (the candidate
    // taken, the residual test) only choose between that row and row 0.
    logic busy;
    logic pop;
    logic run;
    logic reject;

    assign busy       = count != 5'd0;
    assign cand_ready = !busy && engine_enabled && enable && res_room;
    assign pop        = cand_ready && cand_valid;
    assign run        = busy || pop;
    assign address    = busy ? count + 5'd1 : 5'd1;
    assign take_next  = busy ? !(frame_last || (compare && reject)) : pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (take_next) begin
            count <= address;
        end else begin
            count <= '0;
        end
    end

    // Enable is taken between frames only, so a frame that has started ends normally.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_enabled <= 1'b0;
        end else if (!busy) begin
            engine_enabled <= enable;
        end
    end

    // Each covariance entry, theta entry and the snapshot clear from their own
    // copy of engine_enabled, so that no flop drives all of them. The copies
    // are unpacked, since synthesis folds equal bits of a vector register into
    // one flop.
    logic engine_enabled_cov   [15];
    logic engine_enabled_theta [5];
    logic engine_enabled_snapshot;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < 15; e++) begin
                engine_enabled_cov[e] <= 1'b0;
            end
            for (int i = 0; i < 5; i++) begin
                engine_enabled_theta[i] <= 1'b0;
            end
            engine_enabled_snapshot <= 1'b0;
        end else if (!busy) begin
            for (int e = 0; e < 15; e++) begin
                engine_enabled_cov[e] <= enable;
            end
            for (int i = 0; i < 5; i++) begin
                engine_enabled_theta[i] <= enable;
            end
            engine_enabled_snapshot <= enable;
        end
    end

    // CANDIDATE AND REGRESSOR
    logic [6:0]         cand_x_held;
    logic [6:0]         cand_y_held;
    logic signed [6:0]  u;
    logic signed [6:0]  v;
    logic               phi_clock;
    logic signed [13:0] phi0;
    logic signed [13:0] phi1;
    logic [12:0]        vv;
    logic signed [13:0] uu_wide;
    logic signed [13:0] uv_wide;
    logic signed [13:0] vv_wide;
    logic signed [13:0] phi [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_x_held <= '0;
            cand_y_held <= '0;
        end else if (pop) begin
            cand_x_held <= cand_x;
            cand_y_held <= cand_y;
        end
    end

    assign u = {~cand_x_held[6], cand_x_held[5:0]};
    assign v = {~cand_y_held[6], cand_y_held[5:0]};

    assign uu_wide = u * u;
    assign uv_wide = u * v;
    assign vv_wide = v * v;

    cell_clock_gate u_phi_gate (
        .clk     (clk),
        .enable  (count == 5'd1),
        .scan_en (scan_en),
        .gclk    (phi_clock)
    );

    always_ff @(posedge phi_clock or negedge rst_n) begin
        if (!rst_n) begin
            phi0 <= '0;
            phi1 <= '0;
            vv   <= '0;
        end else begin
            phi0 <= uu_wide - vv_wide;
            phi1 <= uv_wide;
            vv   <= vv_wide[12:0];
        end
    end

    assign phi[0] = phi0;
    assign phi[1] = phi1;
    assign phi[2] = {u[6], u, 6'd0};
    assign phi[3] = {v[6], v, 6'd0};
    assign phi[4] = 14'sd4096;

    // LANE SIGNALS
    logic               operand_clock;
    logic signed [31:0] operand_a      [LANES];
    logic signed [31:0] operand_b      [LANES];
    logic signed [31:0] operand_a_next [LANES];
    logic signed [31:0] operand_b_next [LANES];
    logic signed [31:0] lane_base      [LANES];
    logic [63:0]        lane_sum       [LANES];
    logic [63:0]        lane_carry     [LANES];
    logic signed [63:0] lane_acc       [LANES];
    logic signed [31:0] lane_result    [LANES];

    // COVARIANCE STORE
    logic signed [31:0] cov      [15];
    logic signed [31:0] cov_next [15];
    logic [14:0]        cov_load;
    logic [14:0]        cov_clock;
    logic [4:0]         over_ceiling;
    logic               ceiling_now;
    logic               ceiling_held;
    logic               ceiling;

    for (genvar e = 0; e < 15; e++) begin : g_cov
        logic signed [31:0] value;
        logic [LANES-1:0]   writeback_hit;
        logic [LANES-1:0]   update_hit;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
            assign writeback_hit[lane] = writeback_select[lane][e];
            assign update_hit[lane]    = finish_update_select[lane][e];
        end

        always_comb begin
            cov_next[e] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                cov_next[e] |= {32{writeback_hit[lane]}} & operand_a[lane];
                cov_next[e] |= {32{update_hit[lane]}} & lane_result[lane];
            end
            if (!engine_enabled_cov[e]) begin
                cov_next[e] = ON_DIAGONAL[e] ? P0 : '0;
            end
        end

        assign cov_load[e] = !engine_enabled_cov[e] || (|writeback_hit) || (|update_hit);

        cell_clock_gate u_gate (
            .clk     (clk),
            .enable  (cov_load[e]),
            .scan_en (scan_en),
            .gclk    (cov_clock[e])
        );

        always_ff @(posedge cov_clock[e] or negedge rst_n) begin
            if (!rst_n) begin
                value <= ON_DIAGONAL[e] ? P0 : '0;
            end else begin
                value <= cov_next[e];
            end
        end

        assign cov[e] = value;
    end

    // The ceiling test reads P before the frame writes P' back, so it is
    // taken in the first cycle and held for the rest of the frame.
    // P > P_CEILING = 2^28
    for (genvar i = 0; i < 5; i++) begin : g_ceiling
        logic signed [31:0] diagonal;

        assign diagonal        = cov[DIAGONAL[4*i +: 4]];
        assign over_ceiling[i] = !diagonal[31] && ((|diagonal[30:29]) || (diagonal[28] && (|diagonal[27:0])));
    end

    assign ceiling_now = |over_ceiling;
    assign ceiling     = busy ? ceiling_held : ceiling_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ceiling_held <= 1'b0;
        end else if (pop) begin
            ceiling_held <= ceiling_now;
        end
    end

    // THETA
    logic signed [31:0] theta       [5];
    logic signed [31:0] theta_next  [5];
    logic signed [31:0] theta_start [5];
    logic [4:0]         theta_load;
    logic [4:0]         theta_clock;

    assign theta_start[0] = THETA_A;
    assign theta_start[1] = '0;
    assign theta_start[2] = {init_d, 16'd0};
    assign theta_start[3] = {init_e, 16'd0};
    assign theta_start[4] = {init_f, 16'd0};

    for (genvar i = 0; i < 5; i++) begin : g_theta
        logic signed [31:0] value;
        logic [LANES-1:0]   update_hit;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
            assign update_hit[lane] = finish_theta_select[lane][i];
        end

        always_comb begin
            theta_next[i] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                theta_next[i] |= {32{update_hit[lane]}} & lane_result[lane];
            end
            if (!engine_enabled_theta[i]) begin
                theta_next[i] = theta_start[i];
            end
        end

        assign theta_load[i] = !engine_enabled_theta[i] || (|update_hit);

        cell_clock_gate u_gate (
            .clk     (clk),
            .enable  (theta_load[i]),
            .scan_en (scan_en),
            .gclk    (theta_clock[i])
        );

        always_ff @(posedge theta_clock[i] or negedge rst_n) begin
            if (!rst_n) begin
                value <= (i == 0) ? THETA_A : '0;
            end else begin
                value <= theta_next[i];
            end
        end

        assign theta[i] = value;
    end

    // GAIN
    logic signed [31:0] gain [5];

    for (genvar i = 0; i < 5; i++) begin : g_gain
        logic signed [31:0] value;
        logic signed [31:0] gain_next;
        logic [LANES-1:0]   hit;
        logic               gain_clock;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
            assign hit[lane] = finish_gain_select[lane][i];
        end

        always_comb begin
            gain_next = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                gain_next |= {32{hit[lane]}} & lane_result[lane];
            end
        end

        cell_clock_gate u_gate (
            .clk     (clk),
            .enable  (|hit),
            .scan_en (scan_en),
            .gclk    (gain_clock)
        );

        always_ff @(posedge gain_clock or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= gain_next;
            end
        end

        assign gain[i] = value;
    end

    // REDUCTION OF ERROR AND QUADRATIC FORM
    // The sum stays in carry-save form, and E and W each resolve it with the
    // one adder they need anyway.
    localparam int REDUCE_ROWS = 2 * LANES + 2;

    logic                              reduce_clock;
    logic [REDUCE_ROWS-1:0][47:0]      reduce_rows;
    logic [47:0]                       reduce_sum;
    logic [47:0]                       reduce_carry;
    logic [47:0]                       reduce_sum_held;
    logic [47:0]                       reduce_carry_held;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            reduce_rows[2 * lane]     = {48{finish_reduce[lane]}} & lane_sum[lane][47:0];
            reduce_rows[2 * lane + 1] = {48{finish_reduce[lane]}} & lane_carry[lane][47:0];
        end
        reduce_rows[2 * LANES]     = {48{!reduce_first}} & reduce_sum_held;
        reduce_rows[2 * LANES + 1] = {48{!reduce_first}} & reduce_carry_held;
    end

    rls_compress #(
        .ROWS  (REDUCE_ROWS),
        .WIDTH (48)
    ) u_reduce (
        .rows  (reduce_rows),
        .sum   (reduce_sum),
        .carry (reduce_carry)
    );

    cell_clock_gate u_reduce_gate (
        .clk     (clk),
        .enable  (|finish_reduce),
        .scan_en (scan_en),
        .gclk    (reduce_clock)
    );

    always_ff @(posedge reduce_clock or negedge rst_n) begin
        if (!rst_n) begin
            reduce_sum_held   <= '0;
            reduce_carry_held <= '0;
        end else begin
            reduce_sum_held   <= reduce_sum;
            reduce_carry_held <= reduce_carry;
        end
    end

    // RESIDUAL, WEIGHT AND STEP
    logic signed [47:0] reduce_total;
    logic signed [35:0] reduce_shifted;
    logic signed [47:0] error_wide;
    logic signed [35:0] error_negated;
    logic signed [31:0] error_now;
    logic signed [31:0] error_held;      // E
    logic [30:0]        weight_now;
    logic [30:0]        weight_held;     // W
    logic signed [31:0] step_held;       // YE
    logic               error_clock;
    logic               weight_clock;
    logic               step_clock;
    logic signed [31:0] step_next;

    // E = -floor(X / 2^12) - V*V * 2^16 = floor((4095 - X - V*V * 2^28) / 2^12),
    // with -X = ~S + ~C + 2 for X = S + C.
    assign reduce_total   = reduce_sum_held + reduce_carry_held;
    assign reduce_shifted = 36'(reduce_total >>> 12);
    assign error_wide     = ~reduce_sum_held + ~reduce_carry_held + 48'd4097 - {7'd0, vv, 28'd0};
    assign error_negated  = 36'(error_wide >>> 12);

    always_comb begin
        error_now = error_negated[31:0];
        if (error_negated[35:31] != {5{error_negated[35]}}) begin
            error_now = error_negated[35] ? LEAST : MOST;
        end
    end

    // W = min(max(Q, 0) + 2^16, 2^31 - 1), where Q + 2^16 passes 2^31 - 1
    // exactly when Q reaches 2^31 - 2^16.
    always_comb begin
        weight_now = reduce_shifted[30:0] + 31'd65536;
        if (reduce_shifted[35]) begin
            weight_now = 31'd65536;
        end else if ((|reduce_shifted[34:31]) || (&reduce_shifted[30:16])) begin
            weight_now = 31'h7FFF_FFFF;
        end
    end

    cell_clock_gate u_error_gate (
        .clk     (clk),
        .enable  (load_e),
        .scan_en (scan_en),
        .gclk    (error_clock)
    );

    always_ff @(posedge error_clock or negedge rst_n) begin
        if (!rst_n) begin
            error_held <= '0;
        end else begin
            error_held <= error_now;
        end
    end

    cell_clock_gate u_weight_gate (
        .clk     (clk),
        .enable  (load_w),
        .scan_en (scan_en),
        .gclk    (weight_clock)
    );

    always_ff @(posedge weight_clock or negedge rst_n) begin
        if (!rst_n) begin
            weight_held <= '0;
        end else begin
            weight_held <= weight_now;
        end
    end

    always_comb begin
        step_next = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            step_next |= {32{finish_step[lane]}} & lane_result[lane];
        end
    end

    cell_clock_gate u_step_gate (
        .clk     (clk),
        .enable  (|finish_step),
        .scan_en (scan_en),
        .gclk    (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            step_held <= '0;
        end else begin
            step_held <= step_next;
        end
    end

    // RECIPROCAL
    // R*R is formed in every idle cycle, so the value kept is the one of the
    // cycle in which the candidate is taken, without the late select.
    logic [31:0] square_value;
    logic [3:0]  exponent;
    logic [30:0] refined_now;
    logic [30:0] refined_held;

    rls_reciprocal u_reciprocal (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .square       (!busy),
        .residual_max (residual_max),
        .seed_load    (recip_seed),
        .product_load (recip_product),
        .refine_load  (recip_refine),
        .refined_load (load_refined),
        .weight       (weight_held),
        .square_value (square_value),
        .exponent     (exponent),
        .refined_now  (refined_now),
        .refined_held (refined_held)
    );

    // RESIDUAL TEST
    // R*R*W = 2 * (RR >> 1) * W + RR[0] * W, with (RR >> 1) * W formed in a
    // lane and still in carry-save form.
    logic [63:0] bound_sum;
    logic [63:0] bound_carry;
    logic [63:0] bound;
    logic [63:0] square_error;

    always_comb begin
        bound_sum    = '0;
        bound_carry  = '0;
        square_error = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (bound_lane == 3'(lane)) begin
                bound_sum   = lane_sum[lane];
                bound_carry = lane_carry[lane];
            end
            if (square_lane == 3'(lane)) begin
                square_error = lane_acc[lane];
            end
        end
    end

    assign bound  = {bound_sum[62:0], 1'b0} + {bound_carry[62:0], 1'b0} + (square_value[0] ? 64'(weight_held) : 64'd0);
    assign reject = square_error > bound;

    // OPERAND SELECTS
    cell_clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (run),
        .scan_en (scan_en),
        .gclk    (operand_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic signed [31:0] cov_read;
        logic signed [32:0] cov_scaled;
        logic signed [31:0] cov_operand;
        logic signed [31:0] gain_row;
        logic signed [31:0] gain_col;
        logic signed [31:0] theta_row;
        logic signed [31:0] phi_col;
        logic signed [31:0] error_pick;
        logic signed [31:0] weight_pick;
        logic signed [31:0] refined_pick;
        logic signed [31:0] y_pick;
        logic               flag;
        logic               own_result;
        logic signed [31:0] operand_a_other;

        assign flag = issue_flag[lane];

        always_comb begin
            cov_read = '0;
            for (int e = 0; e < 15; e++) begin
                cov_read |= {32{issue_entry_select[lane][e]}} & cov[e];
            end
        end

        always_comb begin
            gain_row  = '0;
            gain_col  = '0;
            theta_row = '0;
            phi_col   = '0;
            for (int i = 0; i < 5; i++) begin
                gain_row  |= {32{issue_row_select[lane][i]}} & gain[i];
                theta_row |= {32{issue_row_select[lane][i]}} & theta[i];
                gain_col  |= {32{issue_col_select[lane][i]}} & gain[i];
                phi_col   |= {32{issue_col_select[lane][i]}} & 32'(phi[i]);
            end
        end

        // Scaling P' = sat32(P + (P >>> 6)), skipped above the ceiling
        assign cov_scaled = 33'(cov_read) + 33'(cov_read >>> FORGET);

        always_comb begin
            cov_operand = cov_read;
            if (flag && !ceiling) begin
                cov_operand = cov_scaled[31:0];
                if (cov_scaled[32] != cov_scaled[31]) begin
                    cov_operand = cov_scaled[32] ? LEAST : MOST;
                end
            end
        end

        assign error_pick   = flag ? error_now : error_held;
        assign weight_pick  = flag ? 32'(weight_now) : 32'(weight_held);
        assign refined_pick = flag ? 32'(refined_now) : 32'(refined_held);
        assign y_pick       = refined_pick >> exponent;

        always_comb begin
            operand_a_other = '0;
            operand_a_other |= {32{issue_gain[lane]}} & cov_operand;
            operand_a_other |= {32{issue_error[lane]}} & theta_row;
            operand_a_other |= {32{issue_quad[lane] || issue_outer[lane] || issue_theta[lane]}} & gain_row;
            operand_a_other |= {32{issue_square[lane]}} & error_pick;
            operand_a_other |= {32{issue_bound[lane]}} & {1'b0, square_value[31:1]};
            operand_a_other |= {32{issue_update_acc[lane]}} & lane_acc[lane][31:0];
            operand_a_other |= {32{issue_step[lane]}} & error_held;
        end

        // The lane's own accumulate-stage result (G for Q, H for its update)
        // arrives last, so it is selected after the other sources.
        assign own_result           = (issue_quad[lane] && flag) || issue_update_prod[lane];
        assign operand_a_next[lane] = own_result ? lane_result[lane] : operand_a_other;

        always_comb begin
            operand_b_next[lane] = '0;
            operand_b_next[lane] |= {32{issue_gain[lane] || issue_error[lane] || issue_quad[lane]}} & phi_col;
            operand_b_next[lane] |= {32{issue_square[lane]}} & error_pick;
            operand_b_next[lane] |= {32{issue_bound[lane]}} & weight_pick;
            operand_b_next[lane] |= {32{issue_outer[lane]}} & gain_col;
            operand_b_next[lane] |= {32{issue_update_acc[lane] || issue_update_prod[lane]}} & refined_pick;
            operand_b_next[lane] |= {32{issue_step[lane]}} & y_pick;
            operand_b_next[lane] |= {32{issue_theta[lane]}} & step_held;
        end

        always_ff @(posedge operand_clock or negedge rst_n) begin
            if (!rst_n) begin
                operand_a[lane] <= '0;
                operand_b[lane] <= '0;
            end else begin
                operand_a[lane] <= operand_a_next[lane];
                operand_b[lane] <= operand_b_next[lane];
            end
        end

        // Base of the update and theta steps, read one cycle ahead
        logic               base_clock;
        logic signed [31:0] base_next;
        logic signed [31:0] base_held;

        always_comb begin
            base_next = '0;
            for (int e = 0; e < 15; e++) begin
                base_next |= {32{prepare_update_select[lane][e]}} & cov[e];
            end
            for (int i = 0; i < 5; i++) begin
                base_next |= {32{prepare_theta_select[lane][i]}} & theta[i];
            end
        end

        cell_clock_gate u_base_gate (
            .clk     (clk),
            .enable  ((|prepare_update_select[lane]) || (|prepare_theta_select[lane])),
            .scan_en (scan_en),
            .gclk    (base_clock)
        );

        always_ff @(posedge base_clock or negedge rst_n) begin
            if (!rst_n) begin
                base_held <= '0;
            end else begin
                base_held <= base_next;
            end
        end

        assign lane_base[lane] = base_held;

        rls_lane u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .run           (run),
            .operand_a     (operand_a[lane]),
            .operand_b     (operand_b[lane]),
            .gain_first    (finish_gain_first[lane]),
            .gain_add      (finish_gain_add[lane]),
            .gain_last     (finish_gain_last[lane]),
            .pass          (finish_pass[lane]),
            .hold          (finish_hold[lane]),
            .step          (finish_step[lane]),
            .update        (finish_update[lane]),
            .theta         (finish_theta[lane]),
            .base          (lane_base[lane]),
            .outer_shift   (exponent),
            .product_sum   (lane_sum[lane]),
            .product_carry (lane_carry[lane]),
            .accumulator   (lane_acc[lane]),
            .result        (lane_result[lane])
        );
    end

    // RESULT WORDS AND COUNTERS
    logic [15:0] sequence_number;
    logic [7:0]  rejects;
    logic [7:0]  drops;
    logic        header_write;
    logic        rejected;

    assign header_write = write_valid && write_word == 3'd0;
    assign rejected     = compare && reject;

    assign res_wr_valid = write_valid;
    assign res_wr_last  = write_valid && write_word == 3'd5;

    always_comb begin
        res_wr_data = {sequence_number, rejects, drops};
        for (int i = 0; i < 5; i++) begin
            if (write_word == 3'(i + 1)) begin
                res_wr_data = theta[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= '0;
        end else if (res_wr_last) begin
            sequence_number <= sequence_number + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rejects <= '0;
        end else if (header_write) begin
            rejects <= '0;
        end else if (rejected && rejects != 8'd255) begin
            rejects <= rejects + 8'd1;
        end
    end

    // A drop in the header cycle is counted for the next update.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drops <= '0;
        end else if (header_write) begin
            drops <= {7'd0, cand_dropped};
        end else if (cand_dropped && drops != 8'd255) begin
            drops <= drops + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_done <= 1'b0;
            reject_done <= 1'b0;
        end else begin
            update_done <= snapshot_load;
            reject_done <= rejected;
        end
    end

    // SNAPSHOT
    logic snapshot_clock;

    cell_clock_gate u_snapshot_gate (
        .clk     (clk),
        .enable  (!engine_enabled_snapshot || snapshot_load),
        .scan_en (scan_en),
        .gclk    (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= {16'h0800, 64'd0};
        end else if (!engine_enabled_snapshot) begin
            snapshot <= {16'h0800, 16'd0, init_d, init_e, init_f};
        end else begin
            snapshot <= {theta[0][31:16], theta[1][31:16], theta[2][31:16], theta[3][31:16], theta[4][31:16]};
        end
    end

endmodule
