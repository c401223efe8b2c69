`timescale 1ns/1ps

module four_state_tb;

    // CONSTANTS

    localparam logic [4:0] NODE = 5'd5;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ = 2'd2;

    localparam logic [7:0] REG_CONTROL = 8'h00;
    localparam logic [7:0] REG_STATUS = 8'h10;
    localparam logic [7:0] REG_PASS_COUNT = 8'h12;

    localparam real CORE_RESET_NS = 320.0;
    localparam real EVT_RESET_NS = 80.0;
    localparam real RING_RESET_NS = 320.0;

    localparam real RUN_LIMIT_NS = 80000.0;
    localparam int UPDATES_WANTED = 2;

    // CLOCKS

    // The clocks run from time 0 at unrelated phases, so a few edges reach
    // the flops before any reset is asserted.
    logic clk_core = 1'b0;
    logic clk_evt = 1'b0;
    logic clk_ring = 1'b0;

    initial begin
        #1.3;
        forever begin
            clk_core = 1'b1;
            #4.1665;
            clk_core = 1'b0;
            #4.1665;
        end
    end

    initial begin
        #2.9;
        forever begin
            clk_evt = 1'b1;
            #5.0;
            clk_evt = 1'b0;
            #5.0;
        end
    end

    initial begin
        #6.7;
        forever begin
            clk_ring = 1'b1;
            #20.0;
            clk_ring = 1'b0;
            #20.0;
        end
    end

    // DESIGN

    // Resets start unknown, like every flop. Data inputs are driven unknown
    // whenever their valid is low.
    logic rst_core_n;
    logic rst_evt_n;
    logic rst_ring_n;
    logic evt_valid = 1'b0;
    logic evt_ready;
    logic [31:0] evt_data = 'x;
    logic res_valid;
    logic res_ready = 1'b0;
    logic [31:0] res_data;
    logic res_last;
    logic ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = 'x;
    logic ring_out_valid;
    logic [31:0] ring_out_data;
    logic [7:0] scan_out;

    lyrebird dut (
        .clk_core       (clk_core),
        .clk_evt        (clk_evt),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_evt_n      (rst_evt_n),
        .rst_ring_n     (rst_ring_n),
        .evt_valid      (evt_valid),
        .evt_ready      (evt_ready),
        .evt_data       (evt_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // RUN STATE

    int errors = 0;
    bit checks_armed = 0;
    longint edges_checked = 0;
    int events_sent = 0;
    int result_words = 0;
    int updates_seen = 0;
    int words_in_update = 0;
    int ring_answers = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    task automatic finish_run(input string reason);
        if (reason != "")
            fail(reason);
        if (errors == 0)
            $display("FOUR-STATE PASS: %0d clock edges, %0d events, %0d result words, %0d updates, %0d ring answers",
                     edges_checked, events_sent, result_words, updates_seen, ring_answers);
        else
            $display("FOUR-STATE FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin : watchdog
        #(RUN_LIMIT_NS);
        finish_run($sformatf("run not finished after %0.0f ns", RUN_LIMIT_NS));
    end

    // PORT CHECKS

    // Every output is looked at on every rising edge of each of the three
    // clocks, so a port is checked in its own domain and in the others.
    task automatic check_bit(input string name, input logic value);
        if ($isunknown(value))
            fail($sformatf("%s is %b", name, value));
    endtask

    task automatic check_word(input string name, input logic [31:0] value);
        if ($isunknown(value))
            fail($sformatf("%s is %h", name, value));
    endtask

    always @(posedge clk_core or posedge clk_evt or posedge clk_ring) begin
        if (checks_armed) begin
            edges_checked++;
            check_bit("evt_ready", evt_ready);
            check_bit("res_valid", res_valid);
            check_bit("res_last", res_last);
            check_bit("ring_out_valid", ring_out_valid);
            check_word("scan_out", 32'(scan_out));
            if (res_valid === 1'b1)
                check_word("res_data with res_valid high", res_data);
            if (ring_out_valid === 1'b1)
                check_word("ring_out_data with ring_out_valid high", ring_out_data);
            if (errors >= 200)
                finish_run("too many errors, run stopped");
        end
    end

    // RESETS

    // All three resets are asserted together and released at or just after
    // their minimum low times, each at its own phase to the clocks. Checks
    // start 1 ns after the assertion, since every control output must be low
    // in reset already. The skip_reset plusarg leaves the core or readout
    // reset deasserted, which must make the run fail.
    string skip_reset = "";
    bit resets_released = 0;

    initial begin : resets
        if (!$value$plusargs("skip_reset=%s", skip_reset))
            skip_reset = "";
        if (skip_reset != "" && skip_reset != "core" && skip_reset != "evt") begin
            $display("FOUR-STATE FAIL: unknown skip_reset value '%s'", skip_reset);
            $finish;
        end
        if (skip_reset != "")
            $display("self-test: rst_%s_n is never asserted", skip_reset);

        #45.0;
        rst_core_n = skip_reset == "core";
        rst_evt_n = skip_reset == "evt";
        rst_ring_n = 1'b0;
        #1.0;
        checks_armed = 1;
        #(EVT_RESET_NS - 1.0);
        rst_evt_n = 1'b1;
        #(CORE_RESET_NS - EVT_RESET_NS);
        rst_core_n = 1'b1;
        #(RING_RESET_NS - CORE_RESET_NS + 13.6);
        rst_ring_n = 1'b1;
        resets_released = 1;
    end

    // EVENT BUS

    task automatic send_event(input logic [6:0] x, input logic [6:0] y, input logic polarity,
                              input logic [14:0] timestamp);
        int waited;
        @(posedge clk_evt);
        #1.0;
        evt_valid = 1'b1;
        evt_data = {x, 1'b0, y, 1'b0, polarity, timestamp};
        waited = 0;
        do begin
            @(posedge clk_evt);
            waited++;
        end while (evt_ready !== 1'b1 && waited < 2000);
        if (evt_ready !== 1'b1)
            fail($sformatf("event (%0d, %0d) not taken after %0d clk_evt edges", x, y, waited));
        else
            events_sent++;
        #1.0;
        evt_valid = 1'b0;
        evt_data = 'x;
    endtask

    // RESULT STREAM

    int ready_count = 0;

    always @(posedge clk_core) begin
        if (resets_released && res_valid === 1'b1 && res_ready === 1'b1) begin
            result_words++;
            if (res_last === 1'b1) begin
                if (words_in_update != 5)
                    fail($sformatf("res_last on word %0d of an update", words_in_update));
                updates_seen++;
                words_in_update = 0;
            end else begin
                words_in_update++;
            end
        end
        #1.0;
        ready_count++;
        res_ready = resets_released && ready_count % 5 != 3;
    end

    // REGISTER RING

    // One request, answered in place or forwarded unchanged one ring cycle
    // later.
    task automatic ring_request(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                                output bit done, output logic [15:0] answer);
        @(posedge clk_ring);
        #1.0;
        ring_in_valid = 1'b1;
        ring_in_data = {op, 1'b0, NODE, address, data};
        @(posedge clk_ring);
        #1.0;
        ring_in_valid = 1'b0;
        ring_in_data = 'x;
        if (ring_out_valid !== 1'b1)
            fail("ring word not forwarded");
        done = ring_out_valid === 1'b1 && ring_out_data[29] === 1'b1;
        answer = ring_out_data[15:0];
        if (done)
            ring_answers++;
    endtask

    // The node answers nothing until its first snapshot round, so a request
    // is offered again until it is answered.
    task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                               output logic [15:0] answer);
        bit done;
        int tries;
        done = 0;
        tries = 0;
        while (!done && tries < 100) begin
            ring_request(op, address, data, done, answer);
            tries++;
        end
        if (!done)
            fail($sformatf("ring request %0d to register 0x%02x not answered after %0d tries", op, address,
                           tries));
    endtask

    // TRAFFIC

    // Each group of three events lies on the initial circle (radius 16 around
    // the grid centre). The third event of a group has the first two as
    // neighbours, so it passes the filter with the default support_min of 2.
    logic [6:0] group_x [8] = '{80, 80, 48, 48, 64, 64, 64, 64};
    logic [6:0] group_y [8] = '{64, 64, 64, 64, 80, 80, 48, 48};
    logic group_vertical [8] = '{1, 1, 1, 1, 0, 0, 0, 0};
    logic group_polarity [8] = '{1, 0, 1, 0, 1, 0, 1, 0};

    initial begin : traffic
        logic [15:0] answer;
        logic [14:0] timestamp;
        logic [6:0] x;
        logic [6:0] y;
        int waited;

        wait (resets_released);
        repeat (4) @(posedge clk_ring);

        ring_access(OP_WRITE, REG_CONTROL, 16'h0001, answer);
        ring_access(OP_READ, REG_CONTROL, 16'h0000, answer);
        if (answer !== 16'h0001)
            fail($sformatf("control reads %h after writing 0001", answer));

        timestamp = 15'd1000;
        for (int group = 0; group < 8; group++) begin
            for (int step = 0; step < 3; step++) begin
                x = group_x[group];
                y = group_y[group];
                if (step < 2 && group_vertical[group])
                    y = step == 0 ? y - 7'd1 : y + 7'd1;
                else if (step < 2)
                    x = step == 0 ? x - 7'd1 : x + 7'd1;
                send_event(x, y, group_polarity[group], timestamp);
                timestamp += 15'd7;
            end
        end

        waited = 0;
        while (updates_seen < UPDATES_WANTED && waited < 4000) begin
            @(posedge clk_core);
            waited++;
        end
        if (updates_seen < UPDATES_WANTED)
            fail($sformatf("%0d updates on the result stream, expected at least %0d", updates_seen,
                           UPDATES_WANTED));

        ring_access(OP_READ, REG_STATUS, 16'h0000, answer);
        if (answer[0] !== 1'b1)
            fail($sformatf("status reads %h, clear sweep not done", answer));
        ring_access(OP_READ, REG_PASS_COUNT, 16'h0000, answer);

        repeat (20) @(posedge clk_ring);
        finish_run("");
    end

endmodule
