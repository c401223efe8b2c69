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
    localparam int                 DIAGONAL [5] = '{0, 5, 9, 12, 14};
    localparam logic [14:0]        ON_DIAGONAL  = 15'b101_0010_0010_0001;

    // FRAME TABLE
    logic [4:0]            count;
    logic [LANES-1:0]      issue_gain;
    logic [LANES-1:0]      issue_error;
    logic [LANES-1:0]      issue_quad;
    logic [LANES-1:0]      issue_square;
    logic [LANES-1:0]      issue_bound;
    logic [LANES-1:0]      issue_outer;
    logic [LANES-1:0]      issue_update_acc;
    logic [LANES-1:0]      issue_update_prod;
    logic [LANES-1:0]      issue_step;
    logic [LANES-1:0]      issue_theta;
    logic [LANES-1:0]      issue_flag;
    logic [LANES-1:0]      writeback;
    logic [LANES-1:0]      finish_gain_first;
    logic [LANES-1:0]      finish_gain_add;
    logic [LANES-1:0]      finish_gain_last;
    logic [LANES-1:0]      finish_pass;
    logic [LANES-1:0]      finish_outer;
    logic [LANES-1:0]      finish_step;
    logic [LANES-1:0]      finish_update;
    logic [LANES-1:0]      finish_theta;
    logic [LANES-1:0]      finish_reduce;
    logic [LANES-1:0][2:0] issue_row;
    logic [LANES-1:0][2:0] issue_col;
    logic [LANES-1:0][3:0] issue_entry;
    logic [LANES-1:0][3:0] writeback_entry;
    logic [LANES-1:0][3:0] finish_index;
    logic                  reduce_first;
    logic                  load_e;
    logic                  load_w;
    logic                  recip_seed;
    logic                  recip_product;
    logic                  recip_refine;
    logic                  load_refined;
    logic                  compare;
    logic                  write_valid;
    logic                  snapshot_load;
    logic                  frame_last;
    logic [2:0]            write_word;
    logic [2:0]            square_lane;
    logic [2:0]            bound_lane;

    rls_frame_table #(
        .LANES (LANES)
    ) u_frame_table (
        .count             (count),
        .issue_gain        (issue_gain),
        .issue_error       (issue_error),
        .issue_quad        (issue_quad),
        .issue_square      (issue_square),
        .issue_bound       (issue_bound),
        .issue_outer       (issue_outer),
        .issue_update_acc  (issue_update_acc),
        .issue_update_prod (issue_update_prod),
        .issue_step        (issue_step),
        .issue_theta       (issue_theta),
        .issue_flag        (issue_flag),
        .writeback         (writeback),
        .finish_gain_first (finish_gain_first),
        .finish_gain_add   (finish_gain_add),
        .finish_gain_last  (finish_gain_last),
        .finish_pass       (finish_pass),
        .finish_outer      (finish_outer),
        .finish_step       (finish_step),
        .finish_update     (finish_update),
        .finish_theta      (finish_theta),
        .finish_reduce     (finish_reduce),
        .issue_row         (issue_row),
        .issue_col         (issue_col),
        .issue_entry       (issue_entry),
        .writeback_entry   (writeback_entry),
        .finish_index      (finish_index),
        .reduce_first      (reduce_first),
        .load_e            (load_e),
        .load_w            (load_w),
        .recip_seed        (recip_seed),
        .recip_product     (recip_product),
        .recip_refine      (recip_refine),
        .load_refined      (load_refined),
        .compare           (compare),
        .write_valid       (write_valid),
        .snapshot_load     (snapshot_load),
        .frame_last        (frame_last),
        .write_word        (write_word),
        .square_lane       (square_lane),
        .bound_lane        (bound_lane)
    );

    // SEQUENCER
    // Count 0 is the idle state and also the first cycle of a frame, the
    // one in which the candidate is taken.
    logic busy;
    logic pop;
    logic run;
    logic reject;

    assign busy       = count != 5'd0;
    assign cand_ready = !busy && engine_enabled && enable && res_room;
    assign pop        = cand_ready && cand_valid;
    assign run        = busy || pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (pop) begin
            count <= 5'd1;
        end else if (frame_last || (compare && reject)) begin
            count <= '0;
        end else if (busy) begin
            count <= count + 5'd1;
        end
    end

    // Enable is taken between frames only, so a frame that has started ends normally.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_enabled <= 1'b0;
        end else if (!busy) begin
            engine_enabled <= enable;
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
    logic signed [63:0] lane_product   [LANES];
    logic signed [63:0] lane_acc       [LANES];
    logic signed [31:0] lane_result    [LANES];
    logic signed [31:0] lane_outer     [LANES];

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
            assign writeback_hit[lane] = writeback[lane] && writeback_entry[lane] == 4'(e);
            assign update_hit[lane]    = finish_update[lane] && finish_index[lane] == 4'(e);
        end

        always_comb begin
            cov_next[e] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                cov_next[e] |= {32{writeback_hit[lane]}} & operand_a[lane];
                cov_next[e] |= {32{update_hit[lane]}} & lane_result[lane];
            end
            if (!engine_enabled) begin
                cov_next[e] = ON_DIAGONAL[e] ? P0 : '0;
            end
        end

        assign cov_load[e] = !engine_enabled || (|writeback_hit) || (|update_hit);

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

        assign diagonal        = cov[DIAGONAL[i]];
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
            assign update_hit[lane] = finish_theta[lane] && finish_index[lane] == 4'(i);
        end

        always_comb begin
            theta_next[i] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                theta_next[i] |= {32{update_hit[lane]}} & lane_result[lane];
            end
            if (!engine_enabled) begin
                theta_next[i] = theta_start[i];
            end
        end

        assign theta_load[i] = !engine_enabled || (|update_hit);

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
            assign hit[lane] = finish_gain_last[lane] && finish_index[lane] == 4'(i);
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
    logic               reduce_clock;
    logic signed [47:0] reduce_sum;
    logic signed [47:0] reduce_held;

    always_comb begin
        reduce_sum = reduce_first ? '0 : reduce_held;
        for (int lane = 0; lane < LANES; lane++) begin
            reduce_sum += {48{finish_reduce[lane]}} & lane_product[lane][47:0];
        end
    end

    cell_clock_gate u_reduce_gate (
        .clk     (clk),
        .enable  (|finish_reduce),
        .scan_en (scan_en),
        .gclk    (reduce_clock)
    );

    always_ff @(posedge reduce_clock or negedge rst_n) begin
        if (!rst_n) begin
            reduce_held <= '0;
        end else begin
            reduce_held <= reduce_sum;
        end
    end

    // RESIDUAL, WEIGHT AND STEP
    logic signed [35:0] reduce_shifted;
    logic signed [37:0] error_wide;
    logic signed [37:0] error_negated;
    logic signed [31:0] error_now;
    logic signed [31:0] error_held;      // E
    logic [30:0]        weight_now;
    logic [30:0]        weight_held;     // W
    logic signed [31:0] step_held;       // YE
    logic               error_clock;
    logic               weight_clock;
    logic               step_clock;
    logic signed [31:0] step_next;

    assign reduce_shifted = 36'(reduce_held >>> 12);
    assign error_wide     = 38'(reduce_shifted) + 38'(signed'({1'b0, vv, 16'd0}));

    assign error_negated  = -error_wide;

    always_comb begin
        error_now = error_negated[31:0];
        if (error_negated[37:31] != {7{error_negated[37]}}) begin
            error_now = error_negated[37] ? LEAST : MOST;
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
    logic [31:0] square_value;
    logic [3:0]  exponent;
    logic [30:0] refined_now;
    logic [30:0] refined_held;

    rls_reciprocal u_reciprocal (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .square       (pop),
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
    // R*R*W = 2 * (RR >> 1) * W + RR[0] * W, with (RR >> 1) * W formed in a lane.
    logic [62:0] bound_half;
    logic [63:0] bound;
    logic [63:0] square_error;

    always_comb begin
        bound_half   = '0;
        square_error = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (bound_lane == 3'(lane)) begin
                bound_half = lane_product[lane][62:0];
            end
            if (square_lane == 3'(lane)) begin
                square_error = lane_acc[lane];
            end
        end
    end

    assign bound  = {bound_half, 1'b0} + (square_value[0] ? 64'(weight_held) : 64'd0);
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

        assign flag      = issue_flag[lane];
        assign cov_read  = cov[issue_entry[lane]];
        assign gain_row  = gain[issue_row[lane]];
        assign gain_col  = gain[issue_col[lane]];
        assign theta_row = theta[issue_row[lane]];
        assign phi_col   = 32'(phi[issue_col[lane]]);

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
            operand_a_next[lane] = '0;
            operand_a_next[lane] |= {32{issue_gain[lane]}} & cov_operand;
            operand_a_next[lane] |= {32{issue_error[lane]}} & theta_row;
            operand_a_next[lane] |= {32{issue_quad[lane] && flag}} & lane_result[lane];
            operand_a_next[lane] |= {32{issue_quad[lane] && !flag}} & gain_row;
            operand_a_next[lane] |= {32{issue_square[lane]}} & error_pick;
            operand_a_next[lane] |= {32{issue_bound[lane]}} & {1'b0, square_value[31:1]};
            operand_a_next[lane] |= {32{issue_outer[lane]}} & gain_row;
            operand_a_next[lane] |= {32{issue_update_acc[lane]}} & lane_acc[lane][31:0];
            operand_a_next[lane] |= {32{issue_update_prod[lane]}} & lane_outer[lane];
            operand_a_next[lane] |= {32{issue_step[lane]}} & error_held;
            operand_a_next[lane] |= {32{issue_theta[lane]}} & gain_row;
        end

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

        // Base of the update and theta steps
        assign lane_base[lane] = finish_update[lane] ? cov[finish_index[lane]] : theta[finish_index[lane][2:0]];

        rls_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .run         (run),
            .operand_a   (operand_a[lane]),
            .operand_b   (operand_b[lane]),
            .gain_first  (finish_gain_first[lane]),
            .gain_add    (finish_gain_add[lane]),
            .gain_last   (finish_gain_last[lane]),
            .pass        (finish_pass[lane]),
            .outer       (finish_outer[lane]),
            .step        (finish_step[lane]),
            .update      (finish_update[lane]),
            .theta       (finish_theta[lane]),
            .base        (lane_base[lane]),
            .outer_shift (exponent),
            .product     (lane_product[lane]),
            .accumulator (lane_acc[lane]),
            .result      (lane_result[lane]),
            .outer_value (lane_outer[lane])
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
        .enable  (!engine_enabled || snapshot_load),
        .scan_en (scan_en),
        .gclk    (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= {16'h0800, 64'd0};
        end else if (!engine_enabled) begin
            snapshot <= {16'h0800, 16'd0, init_d, init_e, init_f};
        end else begin
            snapshot <= {theta[0][31:16], theta[1][31:16], theta[2][31:16], theta[3][31:16], theta[4][31:16]};
        end
    end

endmodule
