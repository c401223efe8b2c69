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
    logic                   busy;
    logic                   pop;
    logic                   run;
    logic                   reject;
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
    logic [LANES-1:0]       issue_scale;
    logic [LANES-1:0][1:0]  issue_error_now;
    logic [LANES-1:0][1:0]  issue_weight_now;
    logic [LANES-1:0][1:0]  issue_refined_now;
    logic [LANES-1:0][1:0]  issue_own_result;
    logic [LANES-1:0][14:0] issue_entry_select;
    logic [LANES-1:0][1:0][4:0] issue_row_select;
    logic [LANES-1:0][1:0][4:0] issue_col_select;
    logic [LANES-1:0][14:0] writeback_select;
    logic [LANES-1:0][14:0] prepare_update_select;
    logic [LANES-1:0][4:0]  prepare_theta_select;
    logic [LANES-1:0]       finish_gain_first;
    logic [LANES-1:0][3:0]  finish_gain_add;
    logic [LANES-1:0][3:0]  finish_gain_last;
    logic [LANES-1:0]       finish_pass;
    logic [LANES-1:0][3:0]  finish_hold;
    logic [LANES-1:0]       finish_step;
    logic [LANES-1:0][3:0]  finish_update;
    logic [LANES-1:0][3:0]  finish_theta;
    logic [LANES-1:0][2:0]  finish_reduce;
    logic [LANES-1:0][14:0] finish_update_select;
    logic [LANES-1:0][4:0]  finish_theta_select;
    logic [LANES-1:0][4:0]  finish_gain_select;
    logic [2:0]             reduce_first;
    logic                   load_e;
    logic                   load_w;
    logic                   recip_seed;
    logic [1:0]             recip_product;
    logic                   recip_refine;
    logic                   load_refined;
    logic                   compare;
    logic                   write_valid;
    logic                   snapshot_load;
    logic                   frame_last;
    logic [1:0][5:0]        write_select;
    logic [2:0]             square_lane;
    logic [2:0]             bound_lane;

    rls_frame_table #(
        .LANES (LANES)
    ) u_frame_table (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .address               (address),
        .start                 (pop),
        .stop                  (reject),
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
        .issue_scale           (issue_scale),
        .issue_error_now       (issue_error_now),
        .issue_weight_now      (issue_weight_now),
        .issue_refined_now     (issue_refined_now),
        .issue_own_result      (issue_own_result),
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
        .write_select          (write_select),
        .square_lane           (square_lane),
        .bound_lane            (bound_lane)
    );

    // SEQUENCER
    // Row 0 of the frame table is the idle state and also the first cycle of
    // a frame, the one in which the candidate is taken. The address register
    // holds the row of the next cycle if the frame goes on. The late
    // decisions (the candidate taken, the residual test) only choose between
    // that row and row 0, and inside the table they reach only the flops in
    // which the two rows differ.
    logic square_select [2];    // copies of !busy for the reciprocal

    assign cand_ready = !busy && engine_enabled && enable && res_room;
    assign pop        = cand_ready && cand_valid;
    assign run        = busy || pop;
    assign take_next  = busy ? !(frame_last || (compare && reject)) : pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            address <= 5'd1;
        end else if (take_next) begin
            busy    <= 1'b1;
            address <= address + 5'd1;
        end else begin
            busy    <= 1'b0;
            address <= 5'd1;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int half = 0; half < 2; half++) begin
                square_select[half] <= 1'b1;
            end
        end else begin
            for (int half = 0; half < 2; half++) begin
                square_select[half] <= !take_next;
            end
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

    // Each covariance entry, theta entry and snapshot field clears from its
    // own copy of engine_enabled, so that no flop drives all of them. The
    // copies are unpacked, since synthesis folds equal bits of a vector
    // register into one flop.
    logic engine_enabled_cov      [15];
    logic engine_enabled_theta    [5];
    logic engine_enabled_snapshot [5];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < 15; e++) begin
                engine_enabled_cov[e] <= 1'b0;
            end
            for (int i = 0; i < 5; i++) begin
                engine_enabled_theta[i]    <= 1'b0;
                engine_enabled_snapshot[i] <= 1'b0;
            end
        end else if (!busy) begin
            for (int e = 0; e < 15; e++) begin
                engine_enabled_cov[e] <= enable;
            end
            for (int i = 0; i < 5; i++) begin
                engine_enabled_theta[i]    <= enable;
                engine_enabled_snapshot[i] <= enable;
            end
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

    // Datapath registers have no reset, since each is written before it is
    // read in every frame. A core reset clears the control state, P, THETA
    // and the snapshot.
    always_ff @(posedge clk) begin
        if (pop) begin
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
        .enable  (address == 5'd2),
        .scan_en (scan_en),
        .gclk    (phi_clock)
    );

    always_ff @(posedge phi_clock) begin
        phi0 <= uu_wide - vv_wide;
        phi1 <= uv_wide;
        vv   <= vv_wide[12:0];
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

        always_ff @(posedge gain_clock) begin
            value <= gain_next;
        end

        assign gain[i] = value;
    end

    // REDUCTION OF ERROR AND QUADRATIC FORM
    // The sum stays in carry-save form, and E and W each resolve it with the
    // one adder they need anyway.
    localparam int REDUCE_ROWS = 2 * LANES + 2;

    logic                              reduce_clock;
    logic [LANES-1:0]                  reduce_load;
    logic [REDUCE_ROWS-1:0][47:0]      reduce_rows;
    logic [47:0]                       reduce_sum;
    logic [47:0]                       reduce_carry;
    logic [47:0]                       reduce_sum_held;
    logic [47:0]                       reduce_carry_held;

    // Each 16-bit slice of the rows takes its own copy of the controls.
    for (genvar slice = 0; slice < 3; slice++) begin : g_reduce_slice
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            assign reduce_rows[2 * lane][16 * slice +: 16]     = {16{finish_reduce[lane][slice]}} & lane_sum[lane][16 * slice +: 16];
            assign reduce_rows[2 * lane + 1][16 * slice +: 16] = {16{finish_reduce[lane][slice]}} & lane_carry[lane][16 * slice +: 16];
        end

        assign reduce_rows[2 * LANES][16 * slice +: 16]     = {16{!reduce_first[slice]}} & reduce_sum_held[16 * slice +: 16];
        assign reduce_rows[2 * LANES + 1][16 * slice +: 16] = {16{!reduce_first[slice]}} & reduce_carry_held[16 * slice +: 16];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_reduce_load
        assign reduce_load[lane] = finish_reduce[lane][0];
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
        .enable  (|reduce_load),
        .scan_en (scan_en),
        .gclk    (reduce_clock)
    );

    always_ff @(posedge reduce_clock) begin
        reduce_sum_held   <= reduce_sum;
        reduce_carry_held <= reduce_carry;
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

    always_ff @(posedge error_clock) begin
        error_held <= error_now;
    end

    cell_clock_gate u_weight_gate (
        .clk     (clk),
        .enable  (load_w),
        .scan_en (scan_en),
        .gclk    (weight_clock)
    );

    always_ff @(posedge weight_clock) begin
        weight_held <= weight_now;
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

    always_ff @(posedge step_clock) begin
        step_held <= step_next;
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
        .scan_en      (scan_en),
        .square       ({square_select[1], square_select[0]}),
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
    logic signed [31:0] weight_now_wide;
    logic signed [31:0] weight_held_wide;
    logic signed [31:0] refined_now_wide;
    logic signed [31:0] refined_held_wide;

    assign weight_now_wide   = 32'(weight_now);
    assign weight_held_wide  = 32'(weight_held);
    assign refined_now_wide  = 32'(refined_now);
    assign refined_held_wide = 32'(refined_held);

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
        logic signed [31:0] operand_a_other;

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
                gain_row  |= {32{issue_row_select[lane][0][i]}} & gain[i];
                theta_row |= {32{issue_row_select[lane][1][i]}} & theta[i];
                gain_col  |= {32{issue_col_select[lane][0][i]}} & gain[i];
                phi_col   |= {32{issue_col_select[lane][1][i]}} & 32'(phi[i]);
            end
        end

        // Scaling P' = sat32(P + (P >>> 6)), skipped above the ceiling
        assign cov_scaled = 33'(cov_read) + 33'(cov_read >>> FORGET);

        always_comb begin
            cov_operand = cov_read;
            if (issue_scale[lane] && !ceiling) begin
                cov_operand = cov_scaled[31:0];
                if (cov_scaled[32] != cov_scaled[31]) begin
                    cov_operand = cov_scaled[32] ? LEAST : MOST;
                end
            end
        end

        // Each 16-bit half of a pick takes its own copy of the select.
        for (genvar half = 0; half < 2; half++) begin : g_pick
            assign error_pick[16 * half +: 16]   = issue_error_now[lane][half] ? error_now[16 * half +: 16] : error_held[16 * half +: 16];
            assign weight_pick[16 * half +: 16]  = issue_weight_now[lane][half] ? weight_now_wide[16 * half +: 16] : weight_held_wide[16 * half +: 16];
            assign refined_pick[16 * half +: 16] = issue_refined_now[lane][half] ? refined_now_wide[16 * half +: 16] : refined_held_wide[16 * half +: 16];
        end

        assign y_pick = refined_pick >> exponent;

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
        assign operand_a_next[lane][15:0]  = issue_own_result[lane][0] ? lane_result[lane][15:0] : operand_a_other[15:0];
        assign operand_a_next[lane][31:16] = issue_own_result[lane][1] ? lane_result[lane][31:16] : operand_a_other[31:16];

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

        always_ff @(posedge operand_clock) begin
            operand_a[lane] <= operand_a_next[lane];
            operand_b[lane] <= operand_b_next[lane];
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

        always_ff @(posedge base_clock) begin
            base_held <= base_next;
        end

        assign lane_base[lane] = base_held;

        rls_lane u_lane (
            .clk           (clk),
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
    logic [31:0] header;
    logic        header_write;
    logic        rejected;

    assign header_write = write_select[0][0];
    assign rejected     = compare && reject;

    assign res_wr_valid = write_valid;
    assign res_wr_last  = write_select[0][5];

    assign header = {sequence_number, rejects, drops};

    // Each 16-bit half of the word takes its own copy of the word select.
    for (genvar half = 0; half < 2; half++) begin : g_word_half
        logic [5:0]  select;
        logic [15:0] word;

        assign select = write_select[half];

        always_comb begin
            word = {16{select[0]}} & header[16 * half +: 16];
            for (int i = 0; i < 5; i++) begin
                word |= {16{select[i + 1]}} & theta[i][16 * half +: 16];
            end
        end

        assign res_wr_data[16 * half +: 16] = word;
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
    logic        snapshot_clock;
    logic [79:0] snapshot_start;
    logic [79:0] snapshot_fit;

    assign snapshot_start = {16'h0800, 16'd0, init_d, init_e, init_f};
    assign snapshot_fit   = {theta[0][31:16], theta[1][31:16], theta[2][31:16], theta[3][31:16], theta[4][31:16]};

    cell_clock_gate u_snapshot_gate (
        .clk     (clk),
        .enable  (!engine_enabled_snapshot[0] || snapshot_load),
        .scan_en (scan_en),
        .gclk    (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= {16'h0800, 64'd0};
        end else begin
            for (int field = 0; field < 5; field++) begin
                snapshot[16 * field +: 16] <= engine_enabled_snapshot[field] ? snapshot_fit[16 * field +: 16] : snapshot_start[16 * field +: 16];
            end
        end
    end

endmodule
