// ON and OFF time surfaces with their clear sweep and event dispatch.
module time_surface (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        ev_valid,
    output logic        ev_ready,
    input  logic [6:0]  ev_x,
    input  logic [6:0]  ev_y,
    input  logic        ev_pol,
    input  logic [15:0] ev_time,
    input  logic [15:0] now,
    input  logic [13:0] window_us,
    input  logic [13:0] refractory_us,
    input  logic [3:0]  support_min,
    input  logic [15:0] scrub_interval,
    output logic        pass_valid,
    output logic [6:0]  pass_x,
    output logic [6:0]  pass_y,
    output logic        sweep_done,
    output logic        event_taken,
    output logic        pass_taken
);

    // SLOT PHASE
    // Banks read at the end of a cycle with read_phase set and write at the
    // end of the others. Each slice keeps its own copy of the phase.
    logic read_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_phase <= 1'b0;
        end else begin
            read_phase <= ~read_phase;
        end
    end

    // CLEAR SWEEP
    // Each slice counts the sweep with its own copy of this state.
    logic       sweep_active;
    logic [8:0] sweep_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active  <= 1'b1;
            sweep_address <= 9'd0;
        end else if (sweep_active) begin
            sweep_active  <= sweep_address != 9'd511;
            sweep_address <= sweep_address + 9'd1;
        end
    end

    assign sweep_done = ~sweep_active;

    // EVENT READY
    // ev_ready equals sweep_done & read_phase. It is registered, so that the
    // ingress takes it from a flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_ready <= 1'b0;
        end else begin
            ev_ready <= ~read_phase & ~(sweep_active & (sweep_address != 9'd511));
        end
    end

    // EVENT REGISTER
    logic        take;
    logic        event_valid;
    logic        event_pol;                 // event fields carry no reset
    logic [6:0]  event_x;
    logic [6:0]  event_y;
    logic [15:0] event_time;

    assign take = ev_valid & ev_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= take;
        end
    end

    // Kept apart from the slices' copies of the position, which synthesis
    // would otherwise merge with it.
    (* keep *)
    always_ff @(posedge clk) begin
        event_pol  <= ev_pol;
        event_x    <= ev_x;
        event_y    <= ev_y;
        event_time <= ev_time;
    end

    assign event_taken = event_valid;

    // SLICES
    // The slices also take the transfer itself, so that each bank pair can
    // register the event's position on the same edge as this register.
    logic       on_pass_valid;
    logic [6:0] on_pass_x;
    logic [6:0] on_pass_y;
    logic       off_pass_valid;
    logic [6:0] off_pass_x;
    logic [6:0] off_pass_y;

    ts_slice #(.BASE(0)) u_slice_on (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .take           (take & ev_pol),
        .take_x         (ev_x),
        .take_y         (ev_y),
        .event_valid    (event_valid & event_pol),
        .event_x        (event_x),
        .event_y        (event_y),
        .event_time     (event_time),
        .now            (now),
        .window_us      (window_us),
        .refractory_us  (refractory_us),
        .support_min    (support_min),
        .scrub_interval (scrub_interval),
        .pass_valid     (on_pass_valid),
        .pass_x         (on_pass_x),
        .pass_y         (on_pass_y)
    );

    ts_slice #(.BASE(8)) u_slice_off (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .take           (take & ~ev_pol),
        .take_x         (ev_x),
        .take_y         (ev_y),
        .event_valid    (event_valid & ~event_pol),
        .event_x        (event_x),
        .event_y        (event_y),
        .event_time     (event_time),
        .now            (now),
        .window_us      (window_us),
        .refractory_us  (refractory_us),
        .support_min    (support_min),
        .scrub_interval (scrub_interval),
        .pass_valid     (off_pass_valid),
        .pass_x         (off_pass_x),
        .pass_y         (off_pass_y)
    );

    // PASS MERGE
    // Events enter one at a time and both slices have the same latency, so at
    // most one slice passes an event in any cycle.
    assign pass_valid = on_pass_valid | off_pass_valid;
    assign pass_x = on_pass_valid ? on_pass_x : off_pass_x;
    assign pass_y = on_pass_valid ? on_pass_y : off_pass_y;
    assign pass_taken = pass_valid;

endmodule
