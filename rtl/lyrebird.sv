// Lyrebird-PT pupil tracker.
module lyrebird #(
    parameter int LANES = 5
) (
    // CLOCKS AND RESETS
    input  logic        clk_core,
    input  logic        clk_evt,
    input  logic        clk_ring,
    input  logic        rst_core_n,
    input  logic        rst_evt_n,
    input  logic        rst_ring_n,

    // EVENT BUS
    input  logic        evt_valid,
    output logic        evt_ready,
    input  logic [31:0] evt_data,

    // RESULT STREAM
    output logic        res_valid,
    input  logic        res_ready,
    output logic [31:0] res_data,
    output logic        res_last,

    // REGISTER RING
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Chains are stitched after synthesis, so the scan ports stay open in RTL.
    assign scan_out = 8'd0;

    // RESET SYNCHRONIZERS

    logic core_rst_n;
    logic evt_rst_n;
    logic ring_rst_n;

    cell_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    cell_reset_sync u_evt_reset_sync (
        .clk       (clk_evt),
        .rst_in_n  (rst_evt_n),
        .test_mode (test_mode),
        .rst_out_n (evt_rst_n)
    );

    cell_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_n)
    );

    // CONFIGURATION

    logic        enable;
    logic [13:0] window_us;
    logic [13:0] refractory_us;
    logic [3:0]  support_min;
    logic [15:0] annulus;
    logic [15:0] residual_max;
    logic [15:0] init_d;
    logic [15:0] init_e;
    logic [15:0] init_f;
    logic [7:0]  cycles_per_us;
    logic [15:0] scrub_interval;

    // EVENT INGRESS

    logic        ev_valid;
    logic        ev_ready;
    logic [6:0]  ev_x;
    logic [6:0]  ev_y;
    logic        ev_pol;
    logic [15:0] ev_time;
    logic [15:0] now;
    logic        sweep_done;

    evt_ingress u_ingress (
        .clk_evt       (clk_evt),
        .evt_rst_n     (evt_rst_n),
        .evt_valid     (evt_valid),
        .evt_ready     (evt_ready),
        .evt_data      (evt_data),
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ev_valid      (ev_valid),
        .ev_ready      (ev_ready),
        .ev_x          (ev_x),
        .ev_y          (ev_y),
        .ev_pol        (ev_pol),
        .ev_time       (ev_time),
        .now           (now),
        .cycles_per_us (cycles_per_us)
    );

    // TIME SURFACE

    logic       pass_valid;
    logic [6:0] pass_x;
    logic [6:0] pass_y;
    logic       event_taken;
    logic       pass_taken;

    time_surface u_time_surface (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .ev_valid       (ev_valid),
        .ev_ready       (ev_ready),
        .ev_x           (ev_x),
        .ev_y           (ev_y),
        .ev_pol         (ev_pol),
        .ev_time        (ev_time),
        .now            (now),
        .window_us      (window_us),
        .refractory_us  (refractory_us),
        .support_min    (support_min),
        .scrub_interval (scrub_interval),
        .pass_valid     (pass_valid),
        .pass_x         (pass_x),
        .pass_y         (pass_y),
        .sweep_done     (sweep_done),
        .event_taken    (event_taken),
        .pass_taken     (pass_taken)
    );

    // CONTOUR GATE

    logic        cand_valid;
    logic        cand_ready;
    logic [6:0]  cand_x;
    logic [6:0]  cand_y;
    logic        cand_pushed;
    logic        cand_dropped;
    logic [79:0] snapshot;

    contour_gate u_gate (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .pass_valid   (pass_valid),
        .pass_x       (pass_x),
        .pass_y       (pass_y),
        .enable       (enable),
        .annulus      (annulus),
        .snapshot     (snapshot),
        .cand_ready   (cand_ready),
        .cand_valid   (cand_valid),
        .cand_x       (cand_x),
        .cand_y       (cand_y),
        .cand_pushed  (cand_pushed),
        .cand_dropped (cand_dropped)
    );

    // RLS ENGINE

    logic        res_room;
    logic        res_wr_valid;
    logic [31:0] res_wr_data;
    logic        res_wr_last;
    logic        update_done;
    logic        reject_done;
    logic        engine_enabled;

    rls_engine #(
        .LANES (LANES)
    ) u_rls (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cand_valid     (cand_valid),
        .cand_ready     (cand_ready),
        .cand_x         (cand_x),
        .cand_y         (cand_y),
        .cand_dropped   (cand_dropped),
        .enable         (enable),
        .residual_max   (residual_max),
        .init_d         (init_d),
        .init_e         (init_e),
        .init_f         (init_f),
        .snapshot       (snapshot),
        .res_room       (res_room),
        .res_wr_valid   (res_wr_valid),
        .res_wr_data    (res_wr_data),
        .res_wr_last    (res_wr_last),
        .update_done    (update_done),
        .reject_done    (reject_done),
        .engine_enabled (engine_enabled)
    );

    // RESULT PACKETIZER

    result_packetizer u_packetizer (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .res_wr_valid (res_wr_valid),
        .res_wr_data  (res_wr_data),
        .res_wr_last  (res_wr_last),
        .res_room     (res_room),
        .res_ready    (res_ready),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_last     (res_last)
    );

    // REGISTERS

    logic        reg_wr_valid;
    logic [7:0]  reg_wr_addr;
    logic [15:0] reg_wr_data;
    logic [7:0]  reg_rd_addr;
    logic [15:0] reg_rd_data;

    core_regs u_regs (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .reg_wr_valid   (reg_wr_valid),
        .reg_wr_addr    (reg_wr_addr),
        .reg_wr_data    (reg_wr_data),
        .reg_rd_addr    (reg_rd_addr),
        .reg_rd_data    (reg_rd_data),
        .event_taken    (event_taken),
        .pass_taken     (pass_taken),
        .cand_pushed    (cand_pushed),
        .cand_dropped   (cand_dropped),
        .reject_done    (reject_done),
        .update_done    (update_done),
        .sweep_done     (sweep_done),
        .engine_enabled (engine_enabled),
        .enable         (enable),
        .window_us      (window_us),
        .refractory_us  (refractory_us),
        .support_min    (support_min),
        .annulus        (annulus),
        .residual_max   (residual_max),
        .init_d         (init_d),
        .init_e         (init_e),
        .init_f         (init_f),
        .cycles_per_us  (cycles_per_us),
        .scrub_interval (scrub_interval)
    );

    // RING NODE

    ring_node u_ring (
        .clk_ring       (clk_ring),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .reg_wr_valid   (reg_wr_valid),
        .reg_wr_addr    (reg_wr_addr),
        .reg_wr_data    (reg_wr_data),
        .reg_rd_addr    (reg_rd_addr),
        .reg_rd_data    (reg_rd_data)
    );

endmodule
