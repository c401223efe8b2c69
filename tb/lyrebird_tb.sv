`timescale 1ns/1ps

module lyrebird_tb;

    // CONSTANTS

    localparam logic [4:0] NODE = 5'd5;
    localparam logic [31:0] DONE = 32'h2000_0000;
    localparam logic [1:0] OP_IDLE = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam logic [7:0] REG_CONTROL = 8'h00;
    localparam logic [7:0] REG_WINDOW_US = 8'h01;
    localparam logic [7:0] REG_REFRACTORY_US = 8'h02;
    localparam logic [7:0] REG_SUPPORT_MIN = 8'h03;
    localparam logic [7:0] REG_ANNULUS = 8'h04;
    localparam logic [7:0] REG_RESIDUAL_MAX = 8'h05;
    localparam logic [7:0] REG_INIT_D = 8'h06;
    localparam logic [7:0] REG_INIT_E = 8'h07;
    localparam logic [7:0] REG_INIT_F = 8'h08;
    localparam logic [7:0] REG_CYCLES_PER_US = 8'h09;
    localparam logic [7:0] REG_SCRUB_INTERVAL = 8'h0A;
    localparam logic [7:0] REG_STATUS = 8'h10;
    localparam logic [7:0] REG_EVENT_COUNT = 8'h11;
    localparam logic [7:0] REG_UPDATE_COUNT = 8'h16;

    localparam real CORE_RESET_NS = 320.0;
    localparam real EVT_RESET_NS = 80.0;
    localparam real RING_RESET_NS = 320.0;

    localparam int EVENT_FIFO_DEPTH = 16;
    localparam int QUEUE_DEPTH = 16;
    // Frame lengths at LANES = 5, from the RLS frame table
    localparam int FRAME_ACCEPT = 24;
    localparam int FRAME_REJECT = 12;

    localparam int EVENT_LINES = 1 << 20;
    localparam int RESULT_LINES = 1 << 18;
    localparam int CONFIG_LINES = 256;

    // A counter read is at most 32 ring cycles old.
    localparam int SNAPSHOT_RING_CYCLES = 40;

    // After either reset of the ring node the node answers nothing until a
    // full snapshot round has reached the mirror.
    localparam int QUIET_RING_CYCLES = 30;

    // CLOCKS

    real core_period = 8.333;
    logic clk_core = 1'b0;
    logic clk_evt = 1'b0;
    logic clk_ring = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.333;
        #2.0;
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #3.1;
        forever begin
            clk_evt = 1'b1;
            #5.0;
            clk_evt = 1'b0;
            #5.0;
        end
    end

    initial begin
        #17.3;
        forever begin
            clk_ring = 1'b1;
            #20.0;
            clk_ring = 1'b0;
            #20.0;
        end
    end

    // DESIGN

    logic rst_core_n = 1'b1;
    logic rst_evt_n = 1'b1;
    logic rst_ring_n = 1'b1;
    logic evt_valid = 1'b0;
    logic evt_ready;
    logic [31:0] evt_data = '0;
    logic res_valid;
    logic res_ready = 1'b0;
    logic [31:0] res_data;
    logic res_last;
    logic ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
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

    string test_name;
    string case_dir;
    string case_name;
    int seed;
    int errors = 0;
    bit trace_results = 0;
    bit checks_armed = 0;       // port checks start once every reset has acted

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    task automatic finish_run();
        if (refused_after_release > 0)
            $display("ring requests went unanswered up to %0d ring cycles after a reset of the node ended",
                     refused_after_release);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
    endtask

    task automatic watchdog(input real limit_ns);
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        finish_run();
    endtask

    // Case runs named by +then=NAME,NAME follow the run's own test, each from
    // a power-on of its own. Sign-off takes twelve runs at most, so further
    // cases share a run this way.
    string follow_tests [$];

    function automatic void split_names(input string list, ref string names [$]);
        int first;
        first = 0;
        for (int i = 0; i <= list.len(); i++)
            if (i == list.len() || list[i] == ",") begin
                if (i > first)
                    names.push_back(list.substr(first, i - 1));
                first = i + 1;
            end
    endfunction

    task automatic end_run();
        foreach (follow_tests[i]) begin
            $display("case %s follows", follow_tests[i]);
            run_case(follow_tests[i], 1);
        end
        finish_run();
    endtask

    function automatic bit is_case_test(input string name);
        return name == "quiet" || name == "wrap" || name == "epoch" || name == "ceiling" || name == "first_pass"
               || name == "behind" || name == "drift";
    endfunction

    function automatic real run_limit_ns(input string name);
        if (name == "wrap")
            return 8.0e6;
        if (name == "workload")
            return 3.0e6;
        if (name == "drift")
            return 3.5e6;
        if (name == "behind")
            return 2.5e6;
        return 1.5e6;
    endfunction

    bit abort_run = 0;

    initial begin : error_limit
        forever begin
            #1000.0;
            if (errors >= 300)
                $display("too many errors, run stopped");
            if (errors >= 300 || abort_run)
                finish_run();
        end
    end

    // RANDOM NUMBERS

    // Each process draws from its own xorshift state, so the stimulus of one
    // interface does not move when another interface changes.
    int unsigned stimulus_state = 1;
    int unsigned ring_state = 2;
    int unsigned ready_state = 3;
    int unsigned noise_state = 4;

    function automatic int unsigned xorshift(input int unsigned state);
        int unsigned next;
        next = state;
        next ^= next << 13;
        next ^= next >> 17;
        next ^= next << 5;
        return next;
    endfunction

    function automatic int unsigned stimulus_random(input int unsigned range);
        stimulus_state = xorshift(stimulus_state);
        return stimulus_state % range;
    endfunction

    function automatic int unsigned ring_random(input int unsigned range);
        ring_state = xorshift(ring_state);
        return ring_state % range;
    endfunction

    function automatic int unsigned ready_random(input int unsigned range);
        ready_state = xorshift(ready_state);
        return ready_state % range;
    endfunction

    function automatic int unsigned noise_random();
        noise_state = xorshift(noise_state);
        return noise_state;
    endfunction

    // REGISTER MAP

    function automatic logic [15:0] register_default(input logic [7:0] address);
        case (address)
            REG_WINDOW_US: return 16'd2000;
            REG_REFRACTORY_US: return 16'd100;
            REG_SUPPORT_MIN: return 16'd2;
            REG_ANNULUS: return 16'd1024;
            REG_RESIDUAL_MAX: return 16'd8192;
            REG_INIT_F: return 16'hFF80;
            REG_CYCLES_PER_US: return 16'd120;
            REG_SCRUB_INTERVAL: return 16'd480;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic logic [15:0] register_mask(input logic [7:0] address);
        case (address)
            REG_CONTROL: return 16'h0001;
            REG_WINDOW_US, REG_REFRACTORY_US: return 16'h3FFF;
            REG_SUPPORT_MIN: return 16'h000F;
            REG_CYCLES_PER_US: return 16'h00FF;
            REG_ANNULUS, REG_RESIDUAL_MAX, REG_INIT_D, REG_INIT_E, REG_INIT_F, REG_SCRUB_INTERVAL:
                return 16'hFFFF;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic bit is_config(input logic [7:0] address);
        return address <= REG_SCRUB_INTERVAL;
    endfunction

    function automatic bit is_status(input logic [7:0] address);
        return address >= REG_STATUS && address <= REG_UPDATE_COUNT;
    endfunction

    function automatic bit is_unused(input logic [7:0] address);
        return !is_config(address) && !is_status(address);
    endfunction

    function automatic logic [31:0] ring_word(input logic [1:0] op, input logic done, input logic [4:0] node,
                                              input logic [7:0] address, input logic [15:0] data);
        return {op, done, node, address, data};
    endfunction

    // Configuration as the core should hold it: taken from answered writes,
    // back to defaults at every core reset.
    logic [15:0] config_model [0:10];

    task automatic config_model_defaults();
        for (int i = 0; i <= 10; i++)
            config_model[i] = register_default(8'(i));
    endtask

    // RESET WINDOWS

    int ring_low_edges = 0;         // ring edges with rst_ring_n low, this reset
    int ring_release_edges = 1000;  // ring edges since rst_ring_n rose
    int core_low_ring_edges = 0;    // ring edges with rst_core_n low, this reset
    int core_release_ring_edges = 1000;
    int core_low_evt_edges = 0;
    int core_release_evt_edges = 1000;
    int evt_release_edges = 1000;

    int core_resets = 0;

    always @(negedge rst_core_n) begin
        core_resets++;
        config_model_defaults();
    end

    // Asynchronous assertion must silence the outputs before the next edge.
    always @(negedge rst_core_n) begin
        #0.5;
        if (checks_armed && res_valid !== 1'b0)
            fail("res_valid still high 0.5 ns after rst_core_n fell");
    end

    always @(negedge rst_ring_n) begin
        #0.5;
        if (checks_armed && ring_out_valid !== 1'b0)
            fail("ring_out_valid still high 0.5 ns after rst_ring_n fell");
    end

    always @(negedge rst_evt_n) begin
        #0.5;
        if (checks_armed && evt_ready !== 1'b0)
            fail("evt_ready still high 0.5 ns after rst_evt_n fell");
    end

    // RING MASTER

    logic ring_queue_valid [$];
    logic [31:0] ring_queue_word [$];
    int ring_queue_tag [$];
    int ring_next_tag = 0;
    int ring_driven_tag = -1;
    logic ring_answer_valid [int];
    logic [31:0] ring_answer_word [int];
    int ring_background = 0;        // 0 valid low, 1 idle and foreign words, 2 also reads of node 5
    bit ring_read_checks = 1;       // answered reads of configuration compared with config_model
    int ring_writes_refused = 0;
    int ring_words_checked = 0;
    int ring_reads_answered = 0;

    task automatic ring_post(input logic valid, input logic [31:0] word, output int tag);
        tag = ring_next_tag;
        ring_next_tag++;
        ring_queue_valid.push_back(valid);
        ring_queue_word.push_back(word);
        ring_queue_tag.push_back(tag);
    endtask

    task automatic ring_collect(input int tag, output logic valid, output logic [31:0] word);
        int waited;
        waited = 0;
        while (!ring_answer_valid.exists(tag) && waited < 2000) begin
            @(posedge clk_ring);
            waited++;
        end
        if (!ring_answer_valid.exists(tag)) begin
            fail($sformatf("ring word %0d never came back", tag));
            valid = 1'b0;
            word = '0;
        end else begin
            valid = ring_answer_valid[tag];
            word = ring_answer_word[tag];
            ring_answer_valid.delete(tag);
            ring_answer_word.delete(tag);
        end
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] data, output bit done);
        int tag;
        logic valid;
        logic [31:0] answer;
        ring_post(1'b1, ring_word(OP_WRITE, 1'b0, NODE, address, data), tag);
        ring_collect(tag, valid, answer);
        done = valid && answer[29];
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] data, output bit done);
        int tag;
        logic valid;
        logic [31:0] answer;
        ring_post(1'b1, ring_word(OP_READ, 1'b0, NODE, address, 16'h0000), tag);
        ring_collect(tag, valid, answer);
        done = valid && answer[29];
        data = answer[15:0];
    endtask

    // A write must be taken outside resets. The write FIFO may refuse one
    // when full, so the write is offered again a few times.
    task automatic config_write(input logic [7:0] address, input logic [15:0] data);
        bit done;
        int tries;
        done = 0;
        tries = 0;
        while (!done && tries < 20) begin
            ring_write(address, data, done);
            tries++;
        end
        if (!done)
            fail($sformatf("ring write of register 0x%02x never answered", address));
    endtask

    task automatic register_read(input logic [7:0] address, output logic [15:0] data);
        bit done;
        ring_read(address, data, done);
        if (!done)
            fail($sformatf("ring read of register 0x%02x not answered", address));
    endtask

    // Writes in consecutive ring cycles, refused ones offered again.
    task automatic config_burst(input logic [7:0] addresses [$], input logic [15:0] values [$]);
        int tags [$];
        int tag;
        logic valid;
        logic [31:0] answer;
        foreach (addresses[i]) begin
            ring_post(1'b1, ring_word(OP_WRITE, 1'b0, NODE, addresses[i], values[i]), tag);
            tags.push_back(tag);
        end
        foreach (tags[i]) begin
            ring_collect(tags[i], valid, answer);
            if (!(valid && answer[29]))
                config_write(addresses[i], values[i]);
        end
    endtask

    task automatic read_block(input logic [7:0] first, input int count, output logic [15:0] values [$],
                              output bit all_done);
        int tags [$];
        int tag;
        logic valid;
        logic [31:0] answer;
        values.delete();
        all_done = 1;
        for (int i = 0; i < count; i++) begin
            ring_post(1'b1, ring_word(OP_READ, 1'b0, NODE, first + 8'(i), 16'h0000), tag);
            tags.push_back(tag);
        end
        foreach (tags[i]) begin
            ring_collect(tags[i], valid, answer);
            values.push_back(answer[15:0]);
            if (!(valid && answer[29]))
                all_done = 0;
        end
    endtask

    initial begin : ring_driver
        int unsigned kind;
        logic [4:0] node;
        forever begin
            @(posedge clk_ring);
            #1.0;
            if (ring_queue_word.size() > 0) begin
                ring_in_valid = ring_queue_valid.pop_front();
                ring_in_data = ring_queue_word.pop_front();
                ring_driven_tag = ring_queue_tag.pop_front();
            end else begin
                ring_driven_tag = -1;
                ring_in_valid = 1'b0;
                ring_in_data = ring_random(32'hFFFF_FFFF);
                kind = ring_random(16);
                if (ring_background >= 1 && kind < 8) begin
                    ring_in_valid = 1'b1;
                    node = 5'(ring_random(32));
                    if (kind < 3)
                        ring_in_data[31:30] = OP_IDLE;
                    else if (kind == 7)
                        ring_in_data = ring_word(OP_RESERVED, 1'b0, NODE, 8'(ring_random(256)), 16'(ring_random(65536)));
                    else if (node == NODE)
                        ring_in_data[29] = 1'b1;
                    else
                        ring_in_data[28:24] = node;
                end else if (ring_background >= 2 && kind < 12) begin
                    ring_in_valid = 1'b1;
                    ring_in_data = ring_word(OP_READ, 1'b0, NODE, 8'(ring_random(24)), 16'(ring_random(65536)));
                end
            end
        end
    end

    // Every ring word is checked here, one ring cycle after the design took it.
    logic sampled_valid = 1'b0;
    logic [31:0] sampled_word = '0;
    int sampled_tag = -1;
    bit sampled_ring_reset = 0;
    bit sampled_core_window = 0;
    bit sampled_core_strict = 0;
    bit sampled_core_high = 1;
    int sampled_core_resets = 0;
    int sampled_release_edges = 0;
    int refused_after_release = 0;  // ring edges after a node reset with a request still unanswered

    task automatic check_ring_answer(input logic [31:0] word, input logic [31:0] out, input bit core_window,
                                     input bit core_strict, input bit core_high);
        bit request;
        logic [1:0] op;
        logic [7:0] address;
        logic [15:0] data;
        op = word[31:30];
        address = word[23:16];
        data = out[15:0];
        request = (op == OP_WRITE || op == OP_READ) && word[28:24] == NODE && !word[29];
        ring_words_checked++;
        if (!request) begin
            if (out !== word)
                fail($sformatf("ring word %08x not forwarded unchanged, got %08x", word, out));
        end else if (out === word) begin
            if (sampled_release_edges < 1000 && sampled_release_edges > refused_after_release)
                refused_after_release = sampled_release_edges;
            if (op == OP_READ && !core_window)
                fail($sformatf("ring read %08x left unanswered outside a reset of the node", word));
            if (op == OP_WRITE && !core_window) begin
                ring_writes_refused++;
                $display("note at %0.3f ns: ring write %08x refused (write FIFO full)", $realtime, word);
            end
        end else if (core_strict) begin
            fail($sformatf("ring word %08x answered during a core reset, got %08x", word, out));
        end else if (op == OP_WRITE) begin
            if (out !== (word | DONE))
                fail($sformatf("ring write %08x answered as %08x", word, out));
            else if (is_config(address) && core_high && core_resets == sampled_core_resets)
                config_model[address] = word[15:0] & register_mask(address);
        end else begin
            ring_reads_answered++;
            if (out[31:16] !== (word[31:16] | DONE[31:16]))
                fail($sformatf("ring read %08x answered as %08x", word, out));
            else if (is_unused(address) && data !== 16'h0000)
                fail($sformatf("read of unused address 0x%02x gave %04x", address, data));
            else if (is_config(address) && (data & ~register_mask(address)) !== 16'h0000)
                fail($sformatf("read of register 0x%02x gave %04x, above its width", address, data));
            else if (address == REG_STATUS && data[15:2] !== '0)
                fail($sformatf("read of status gave %04x", data));
            else if (is_config(address) && ring_read_checks && core_high && core_resets == sampled_core_resets
                     && data !== config_model[address])
                fail($sformatf("read of register 0x%02x gave %04x, expected %04x", address, data,
                               config_model[address]));
        end
    endtask

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            ring_low_edges++;
            ring_release_edges = 0;
        end else begin
            ring_low_edges = 0;
            if (ring_release_edges < 1000)
                ring_release_edges++;
        end
        if (!rst_core_n) begin
            core_low_ring_edges++;
            core_release_ring_edges = 0;
        end else begin
            core_low_ring_edges = 0;
            if (core_release_ring_edges < 1000)
                core_release_ring_edges++;
        end
        if (!rst_ring_n) begin
            if (checks_armed && ring_low_edges >= 2 && ring_out_valid !== 1'b0)
                fail("ring_out_valid high in ring reset");
        end else if (checks_armed && ring_release_edges <= 2) begin
            if (ring_out_valid !== 1'b0)
                fail($sformatf("ring_out_valid high %0d ring edges after rst_ring_n rose", ring_release_edges));
        end else if (checks_armed) begin
            if (sampled_ring_reset) begin
                // A word taken around a ring reset may be lost, but never changed.
                if (ring_out_valid === 1'b1)
                    check_ring_answer(sampled_word, ring_out_data, sampled_core_window, sampled_core_strict,
                                      sampled_core_high);
            end else if (ring_out_valid !== sampled_valid) begin
                fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid, sampled_valid));
            end else if (sampled_valid) begin
                check_ring_answer(sampled_word, ring_out_data, sampled_core_window, sampled_core_strict,
                                  sampled_core_high);
            end
        end
        if (sampled_tag >= 0) begin
            ring_answer_valid[sampled_tag] = rst_ring_n && ring_out_valid === 1'b1;
            ring_answer_word[sampled_tag] = ring_out_data;
        end

        sampled_valid = ring_in_valid;
        sampled_word = ring_in_data;
        sampled_tag = ring_driven_tag;
        sampled_ring_reset = !rst_ring_n || ring_release_edges < 4;
        sampled_core_window = !rst_core_n || core_release_ring_edges <= QUIET_RING_CYCLES
                              || ring_release_edges <= QUIET_RING_CYCLES;
        sampled_release_edges = core_release_ring_edges < ring_release_edges ? core_release_ring_edges
                                                                              : ring_release_edges;
        sampled_core_strict = !rst_core_n && core_low_ring_edges >= 4;
        sampled_core_high = rst_core_n;
        sampled_core_resets = core_resets;
    end

    // EVENT DRIVER

    logic [39:0] event_items [$];    // {gap, word}, as in the case files
    bit event_offer = 0;
    bit event_driver_idle = 1;
    int events_sent = 0;             // transfers of offered words

    initial begin : event_driver
        logic [39:0] item;
        @(posedge clk_evt);
        #1.0;
        forever begin
            if (event_items.size() == 0) begin
                event_driver_idle = event_items.size() == 0;
                evt_valid = 1'b0;
                evt_data = noise_random();
                @(posedge clk_evt);
                #1.0;
            end else begin
                event_driver_idle = 0;
                item = event_items.pop_front();
                for (int i = 0; i < int'(item[39:32]); i++) begin
                    evt_valid = 1'b0;
                    evt_data = noise_random();
                    @(posedge clk_evt);
                    #1.0;
                end
                if (item[31:0] != 32'hFFFF_FFFF) begin
                    evt_valid = 1'b1;
                    evt_data = item[31:0];
                    event_offer = 1;
                    do
                        @(posedge clk_evt);
                    while (evt_ready !== 1'b1);
                    #1.0;
                    event_offer = 0;
                    events_sent++;
                    evt_valid = 1'b0;
                    evt_data = noise_random();
                end
            end
        end
    end

    // EVENT MONITOR

    longint core_edges = 0;          // clk_core edges of the whole run
    int evt_transfers = 0;
    bit measure_interval = 0;
    longint stall_first_core = -1;
    longint stall_last_core = 0;
    int stall_first_transfers = 0;
    int stall_last_transfers = 0;

    int evt_low_edges = 0;
    int ingress_release_edges = 1000;  // clk_evt edges since both ingress resets were high

    always @(posedge clk_evt) begin
        if (!rst_evt_n) begin
            evt_low_edges++;
            evt_release_edges = 0;
        end else begin
            evt_low_edges = 0;
            if (evt_release_edges < 1000)
                evt_release_edges++;
        end
        if (!rst_core_n) begin
            core_low_evt_edges++;
            core_release_evt_edges = 0;
        end else begin
            core_low_evt_edges = 0;
            if (core_release_evt_edges < 1000)
                core_release_evt_edges++;
        end

        if (!rst_evt_n || !rst_core_n)
            ingress_release_edges = 0;
        else if (ingress_release_edges < 1000)
            ingress_release_edges++;
        if (checks_armed && ingress_release_edges == 8 && evt_ready !== 1'b1)
            fail("evt_ready still low eight clk_evt edges after the later ingress reset ended");

        if (checks_armed && evt_ready === 1'b1) begin
            if (!rst_evt_n && evt_low_edges >= 2)
                fail("evt_ready high in event reset");
            else if (rst_evt_n && evt_release_edges <= 2)
                fail($sformatf("evt_ready high %0d clk_evt edges after rst_evt_n rose", evt_release_edges));
            else if (!rst_core_n && core_low_evt_edges > 4)
                fail($sformatf("evt_ready high %0d clk_evt edges into a core reset", core_low_evt_edges));
            else if (rst_core_n && core_release_evt_edges <= 2)
                fail($sformatf("evt_ready high %0d clk_evt edges after rst_core_n rose", core_release_evt_edges));
        end

        if (evt_valid && evt_ready === 1'b1)
            evt_transfers++;

        // The event FIFO is full, so never empty, from the first refused
        // offer to the last one.
        if (measure_interval && evt_valid && evt_ready === 1'b0 && rst_evt_n && rst_core_n) begin
            if (stall_first_core < 0) begin
                stall_first_core = core_edges;
                stall_first_transfers = evt_transfers;
            end
            stall_last_core = core_edges;
            stall_last_transfers = evt_transfers;
        end
    end

    // RESULT MONITOR

    longint core_cycle = 0;          // clk_core edges since rst_core_n rose
    int core_release_edges = 1000;
    int core_low_edges = 0;
    bit hold_pending = 0;
    logic [31:0] hold_data;
    logic hold_last;
    int packet_word = 0;
    logic [31:0] packet_buffer [0:5];
    longint packet_start_cycle = 0;
    int expected_sequence = 0;
    longint result_cycle [$];
    logic [31:0] packet_header [$];
    logic [31:0] packet_theta [$];   // five words per packet
    longint packet_cycle [$];
    longint last_result_edge = 0;
    int results_total = 0;

    bit compare_results = 0;
    bit compare_until_drop = 0;     // stop comparing at the first header that counts a drop
    int compare_stopped = -1;
    logic [35:0] expected_words [$];
    int expected_index = 0;
    int compare_errors = 0;

    task automatic clear_results();
        result_cycle.delete();
        packet_header.delete();
        packet_theta.delete();
        packet_cycle.delete();
        expected_index = 0;
        compare_errors = 0;
    endtask

    task automatic take_result();
        results_total++;
        last_result_edge = core_edges;
        result_cycle.push_back(core_cycle);
        if (trace_results)
            $display("TRACE %0d", core_cycle);

        if (compare_results && compare_until_drop && packet_word == 0 && res_data[7:0] != 8'd0) begin
            compare_results = 0;
            compare_stopped = expected_index;
        end
        if (compare_results) begin
            if (expected_index >= expected_words.size()) begin
                if (compare_errors++ < 10)
                    fail($sformatf("result word %0d (%08x) beyond the %0d expected", expected_index, res_data,
                                   expected_words.size()));
            end else if (res_data !== expected_words[expected_index][31:0]
                         || res_last !== expected_words[expected_index][32]) begin
                if (compare_errors++ < 10)
                    fail($sformatf("result word %0d is %08x last %b, expected %08x last %b", expected_index,
                                   res_data, res_last, expected_words[expected_index][31:0],
                                   expected_words[expected_index][32]));
            end
            expected_index++;
        end

        packet_buffer[packet_word] = res_data;
        if (packet_word == 0) begin
            packet_start_cycle = core_cycle;
            if (res_data[31:16] !== expected_sequence[15:0])
                fail($sformatf("header sequence %0d, expected %0d", res_data[31:16], expected_sequence[15:0]));
            expected_sequence = int'(res_data[31:16]) + 1;
        end
        if (res_last !== (packet_word == 5))
            fail($sformatf("res_last %b on word %0d of a packet", res_last, packet_word));
        if (packet_word == 5 || res_last === 1'b1) begin
            packet_header.push_back(packet_buffer[0]);
            for (int i = 1; i <= 5; i++)
                packet_theta.push_back(packet_buffer[i]);
            packet_cycle.push_back(packet_start_cycle);
            packet_word = 0;
        end else begin
            packet_word++;
        end
    endtask

    always @(posedge clk_core) begin
        core_edges++;
        if (!rst_core_n) begin
            core_low_edges++;
            if (checks_armed && core_low_edges >= 2 && res_valid !== 1'b0)
                fail("res_valid high in core reset");
            core_cycle = 0;
            core_release_edges = 0;
            hold_pending = 0;
            packet_word = 0;
            expected_sequence = 0;
        end else begin
            core_low_edges = 0;
            core_cycle++;
            if (core_release_edges < 1000)
                core_release_edges++;
            if (checks_armed && core_release_edges <= 2 && res_valid !== 1'b0)
                fail($sformatf("res_valid high %0d core edges after rst_core_n rose", core_release_edges));
            if (hold_pending && !(res_valid === 1'b1 && res_data === hold_data && res_last === hold_last))
                fail("result word dropped or changed while res_ready was low");
            if (res_valid === 1'b1 && res_ready)
                take_result();
            hold_pending = res_valid === 1'b1 && !res_ready;
            hold_data = res_data;
            hold_last = res_last;
        end
    end

    // RESULT READY

    int ready_mode = 1;             // 0 low, 1 high, 2 random, 3 random with long low stretches
    int ready_stretch = 0;
    int ready_cycles = 0;
    int ready_high_cycles = 0;

    initial begin : ready_driver
        forever begin
            @(posedge clk_core);
            ready_cycles++;
            if (res_ready)
                ready_high_cycles++;
            #1.0;
            case (ready_mode)
                0: res_ready = 1'b0;
                1: res_ready = 1'b1;
                2: res_ready = ready_random(4) != 0;
                default: begin
                    if (ready_stretch > 0) begin
                        ready_stretch--;
                        res_ready = 1'b0;
                    end else if (ready_random(400) == 0) begin
                        ready_stretch = 16 + ready_random(160);
                        res_ready = 1'b0;
                    end else begin
                        res_ready = ready_random(3) != 0;
                    end
                end
            endcase
        end
    end

    // WAITING

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) @(posedge clk_ring);
    endtask

    task automatic wait_evt(input int cycles);
        repeat (cycles) @(posedge clk_evt);
    endtask

    task automatic wait_events_taken(input int limit_evt_cycles);
        int waited;
        waited = 0;
        while ((event_items.size() > 0 || event_offer || !event_driver_idle) && waited < limit_evt_cycles) begin
            @(posedge clk_evt);
            waited++;
        end
        if (waited >= limit_evt_cycles)
            fail($sformatf("events still waiting after %0d clk_evt cycles (%0d left)", limit_evt_cycles,
                           event_items.size()));
    endtask

    // Returns once no result word came for quiet_cycles core cycles and
    // at least the given number of words was seen.
    task automatic wait_results_quiet(input int words, input int quiet_cycles, input int limit_cycles);
        longint start;
        start = core_edges;
        while (core_edges - start < limit_cycles) begin
            @(posedge clk_core);
            if (results_total >= words && core_edges - last_result_edge >= quiet_cycles && res_valid !== 1'b1)
                break;
        end
        if (core_edges - start >= limit_cycles)
            fail($sformatf("result stream not quiet after %0d core cycles (%0d of %0d words)", limit_cycles,
                           results_total, words));
    endtask

    // RESETS

    task automatic pulse_core_reset(input real length_ns);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_evt_reset(input real length_ns);
        rst_evt_n = 1'b0;
        #(length_ns);
        rst_evt_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(input real length_ns);
        rst_ring_n = 1'b0;
        #(length_ns);
        rst_ring_n = 1'b1;
    endtask

    // All three resets from the start of the run, released at unrelated
    // phases. The resets rise first so that their fall acts on every flop.
    task automatic power_on();
        #1.0;
        rst_core_n = 1'b0;
        rst_evt_n = 1'b0;
        rst_ring_n = 1'b0;
        config_model_defaults();
        #402.7;
        rst_evt_n = 1'b1;
        #14.2;
        rst_ring_n = 1'b1;
        #33.4;
        rst_core_n = 1'b1;
        #100.0;
        checks_armed = 1;
        wait_ring(4);
    endtask

    task automatic wait_status(input logic [15:0] bits, input int limit_ring_cycles);
        logic [15:0] status;
        bit done;
        int waited;
        waited = 0;
        status = 16'h0000;
        while (waited < limit_ring_cycles) begin
            ring_read(REG_STATUS, status, done);
            if (done && (status & bits) == bits)
                break;
            wait_ring(3);
            waited += 5;
        end
        if (waited >= limit_ring_cycles)
            fail($sformatf("status %04x never showed %04x", status, bits));
    endtask

    // CASE FILES

    logic [23:0] file_config [0:CONFIG_LINES-1];
    logic [39:0] file_events [0:EVENT_LINES-1];
    logic [35:0] file_results [0:RESULT_LINES-1];
    logic [15:0] file_counts [0:6];
    logic [15:0] file_stretch [0:1];
    logic [31:0] file_golden [0:RESULT_LINES-1];
    int case_config_lines;
    int case_event_lines;
    int case_event_words;
    int case_result_lines;

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 0;
        $fclose(handle);
        return 1;
    endfunction

    // An idle line with the longest gap reads exactly like the end marker,
    // so the end is taken from the number of lines in the file.
    function automatic int count_lines(input string path);
        int handle;
        int lines;
        string text;
        handle = $fopen(path, "r");
        lines = 0;
        while (handle != 0 && !$feof(handle)) begin
            text = "";
            void'($fgets(text, handle));
            if (text.len() > 1)
                lines++;
        end
        if (handle != 0)
            $fclose(handle);
        return lines;
    endfunction

    task automatic load_case(input string name);
        int event_file_lines;
        string path;
        case_name = name;
        foreach (file_config[i])
            file_config[i] = '1;
        foreach (file_events[i])
            file_events[i] = '1;
        foreach (file_results[i])
            file_results[i] = '1;
        foreach (file_counts[i])
            file_counts[i] = '1;
        path = {case_dir, "/", name, "_config.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("%s is missing, the case cannot run", path));
            abort_run = 1;
            wait (0);
        end
        $readmemh(path, file_config);
        path = {case_dir, "/", name, "_events.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("%s is missing, the case cannot run", path));
            abort_run = 1;
            wait (0);
        end
        $readmemh(path, file_events);
        event_file_lines = count_lines(path);
        path = {case_dir, "/", name, "_results.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("%s is missing, the case cannot run", path));
            abort_run = 1;
            wait (0);
        end
        $readmemh(path, file_results);
        path = {case_dir, "/", name, "_counts.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("%s is missing, the case cannot run", path));
            abort_run = 1;
            wait (0);
        end
        $readmemh(path, file_counts);

        case_config_lines = 0;
        while (case_config_lines < CONFIG_LINES && file_config[case_config_lines] != 24'hFFFFFF)
            case_config_lines++;
        case_event_lines = 0;
        case_event_words = 0;
        while (case_event_lines < event_file_lines - 1 && case_event_lines < EVENT_LINES) begin
            if (file_events[case_event_lines][31:0] != 32'hFFFF_FFFF)
                case_event_words++;
            case_event_lines++;
        end
        if (file_events[case_event_lines] != 40'hFF_FFFF_FFFF)
            fail($sformatf("%s_events.hex does not end with the end marker", name));
        case_result_lines = 0;
        while (case_result_lines < RESULT_LINES && file_results[case_result_lines] != 36'hF_FFFF_FFFF)
            case_result_lines++;
        if (case_result_lines != int'(file_counts[6]))
            fail($sformatf("%s: %0d result lines but the counts file gives %0d", name, case_result_lines,
                           file_counts[6]));
        $display("case %s: %0d configuration writes, %0d event lines (%0d events), %0d result words", name,
                 case_config_lines, case_event_lines, case_event_words, case_result_lines);
    endtask

    task automatic apply_case_config();
        logic [7:0] addresses [$];
        logic [15:0] values [$];
        for (int i = 0; i < case_config_lines; i++) begin
            addresses.push_back(file_config[i][23:16]);
            values.push_back(file_config[i][15:0]);
        end
        config_burst(addresses, values);
    endtask

    function automatic bit case_enables();
        bit enable;
        enable = 0;
        for (int i = 0; i < case_config_lines; i++)
            if (file_config[i][23:16] == REG_CONTROL)
                enable = file_config[i][0];
        return enable;
    endfunction

    task automatic queue_case_events(input int first, input int count);
        for (int i = first; i < first + count && i < case_event_lines; i++)
            event_items.push_back(file_events[i]);
    endtask

    task automatic expect_case_results();
        expected_words.delete();
        for (int i = 0; i < case_result_lines; i++)
            expected_words.push_back(file_results[i]);
        expected_index = 0;
        compare_errors = 0;
        compare_results = 1;
    endtask

    task automatic read_counters(output logic [15:0] counts [$]);
        bit done;
        read_block(REG_EVENT_COUNT, 6, counts, done);
        if (!done)
            fail("counter reads not answered");
    endtask

    task automatic check_case_counts(input int words_seen);
        logic [15:0] counts [$];
        string names [6];
        names = '{"event_count", "pass_count", "candidate_count", "drop_count", "reject_count", "update_count"};
        read_counters(counts);
        for (int i = 0; i < 6; i++)
            if (counts[i] !== file_counts[i])
                fail($sformatf("%s: %s reads %0d, expected %0d", case_name, names[i], counts[i], file_counts[i]));
        if (words_seen != int'(file_counts[6]))
            fail($sformatf("%s: %0d result words, expected %0d", case_name, words_seen, file_counts[6]));
        $display("counters: events %0d, passed %0d, candidates %0d, dropped %0d, rejected %0d, updates %0d",
                 counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
        $display("events written into the FIFO: %0d", evt_transfers);
    endtask

    // Configures a case after power-on and queues all of its events.
    task automatic start_case(input string name, input int ready);
        load_case(name);
        power_on();
        wait_status(16'h0001, 600);
        apply_case_config();
        if (case_enables())
            wait_status(16'h0003, 200);
        else
            wait_ring(12);
        clear_results();
        expect_case_results();
        ready_mode = ready;
        queue_case_events(0, case_event_lines);
    endtask

    function automatic int case_evt_cycles();
        int cycles;
        cycles = 0;
        for (int i = 0; i < case_event_lines; i++)
            cycles += int'(file_events[i][39:32]) + 8;
        return cycles;
    endfunction

    // Waits for the case to drain, then checks the words and counters.
    task automatic finish_case();
        wait_events_taken(case_evt_cycles() + 100000);
        measure_interval = 0;
        wait_results_quiet(case_result_lines, 3000, 400000);
        ready_mode = 1;
        wait_ring(SNAPSHOT_RING_CYCLES);
        compare_results = 0;
        if (expected_index < case_result_lines)
            fail($sformatf("%0d of %0d result words arrived", expected_index, case_result_lines));
        check_case_counts(expected_index);
    endtask

    task automatic run_case(input string name, input int ready);
        measure_interval = 1;
        start_case(name, ready);
        finish_case();
    endtask

    // BENCH MODELS

    // Ideal activity filter and gate of the specification, for the bench's
    // own stimulus, in which time never comes near a wrap.
    int surface [0:1][0:127][0:127];   // time of the last write, -1 never written
    int model_window = 2000;
    int model_refractory = 100;
    int model_support_min = 2;
    int model_annulus = 512;
    longint model_residual = 2048;
    longint model_theta [0:4];
    longint model_p [0:4][0:4];

    task automatic model_from_config();
        model_window = int'(config_model[REG_WINDOW_US]);
        model_refractory = int'(config_model[REG_REFRACTORY_US]);
        model_support_min = int'(config_model[REG_SUPPORT_MIN]);
        model_annulus = int'(config_model[REG_ANNULUS]);
        model_residual = longint'(config_model[REG_RESIDUAL_MAX]);
    endtask

    task automatic model_clear_surface();
        for (int p = 0; p < 2; p++)
            for (int x = 0; x < 128; x++)
                for (int y = 0; y < 128; y++)
                    surface[p][x][y] = -1;
    endtask

    function automatic bit model_filter(input int x, input int y, input int polarity, input int t);
        int own;
        int support;
        own = surface[polarity][x][y];
        if (own >= 0 && t - own < model_refractory)
            return 0;
        surface[polarity][x][y] = t;
        support = 0;
        for (int dx = -1; dx <= 1; dx++)
            for (int dy = -1; dy <= 1; dy++)
                if ((dx != 0 || dy != 0) && x + dx >= 0 && x + dx < 128 && y + dy >= 0 && y + dy < 128)
                    if (surface[polarity][x + dx][y + dy] >= 0 && t - surface[polarity][x + dx][y + dy] < model_window)
                        support++;
        return support >= model_support_min;
    endfunction

    function automatic longint gate_distance(input int x, input int y, input longint ths0, input longint ths1,
                                             input longint ths2, input longint ths3, input longint ths4);
        longint u;
        longint v;
        u = x - 64;
        v = y - 64;
        return (u * u - v * v) * ths0 + u * v * ths1 + 64 * u * ths2 + 64 * v * ths3 + 4096 * ths4 + 4096 * v * v;
    endfunction

    function automatic longint snapshot_of(input logic [31:0] theta);
        return longint'($signed(theta)) >>> 16;
    endfunction

    function automatic bit model_gate_theta(input int x, input int y, input longint annulus);
        longint distance;
        distance = gate_distance(x, y, model_theta[0] >>> 16, model_theta[1] >>> 16, model_theta[2] >>> 16,
                                 model_theta[3] >>> 16, model_theta[4] >>> 16);
        return distance <= annulus * 256 && distance >= -annulus * 256;
    endfunction

    function automatic longint sat32(input longint value);
        if (value > 64'sd2147483647)
            return 64'sd2147483647;
        if (value < -64'sd2147483648)
            return -64'sd2147483648;
        return value;
    endfunction

    function automatic longint seed_entry(input longint k);
        return ((64'sd1 << 26) + 513 + 2 * k) / (1026 + 4 * k);
    endfunction

    task automatic reciprocal(input longint w, output longint y, output longint y1, output int n);
        longint m;
        longint y0;
        longint t;
        longint c;
        n = 30;
        while (n > 16 && w[n] == 1'b0)
            n--;
        m = w << (30 - n);
        y0 = seed_entry((m >> 22) & 255);
        t = (m * y0) >> 16;
        c = (64'sd1 << 31) - t;
        y1 = (y0 * c) >> 16;
        y = y1 >> (n - 16);
    endtask

    task automatic model_start(input logic [15:0] init_d, input logic [15:0] init_e, input logic [15:0] init_f);
        model_theta[0] = 64'sd1 << 27;
        model_theta[1] = 0;
        model_theta[2] = longint'($signed(init_d)) <<< 16;
        model_theta[3] = longint'($signed(init_e)) <<< 16;
        model_theta[4] = longint'($signed(init_f)) <<< 16;
        for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++)
                model_p[i][j] = (i == j) ? 64'sd262144 : 64'sd0;
    endtask

    // One candidate through the RLS update, number formats as specified.
    task automatic model_update(input int x, input int y, output bit accepted);
        longint u;
        longint v;
        longint phi [0:4];
        longint scaled [0:4][0:4];
        longint gain [0:4];
        longint sum;
        longint q;
        longint e;
        longint w;
        longint y_reciprocal;
        longint y_unshifted;
        int exponent;
        longint ye;
        longint h;
        bit ceiling;
        u = x - 64;
        v = y - 64;
        phi[0] = u * u - v * v;
        phi[1] = u * v;
        phi[2] = 64 * u;
        phi[3] = 64 * v;
        phi[4] = 4096;

        ceiling = 0;
        for (int i = 0; i < 5; i++)
            if (model_p[i][i] > (64'sd1 << 28))
                ceiling = 1;
        for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++)
                scaled[i][j] = ceiling ? model_p[i][j] : sat32(model_p[i][j] + (model_p[i][j] >>> 6));

        for (int i = 0; i < 5; i++) begin
            sum = 0;
            for (int j = 0; j < 5; j++)
                sum += scaled[i][j] * phi[j];
            gain[i] = sat32(sum >>> 12);
        end
        sum = 0;
        for (int i = 0; i < 5; i++)
            sum += phi[i] * gain[i];
        q = sat32(sum >>> 12);
        sum = 0;
        for (int i = 0; i < 5; i++)
            sum += phi[i] * model_theta[i];
        e = sat32(((-(v * v)) <<< 16) - (sum >>> 12));

        w = (q > 0 ? q : 0) + 65536;
        if (w > 64'sd2147483647)
            w = 64'sd2147483647;
        accepted = !(e * e > model_residual * model_residual * w);
        if (!accepted) begin
            for (int i = 0; i < 5; i++)
                for (int j = 0; j < 5; j++)
                    model_p[i][j] = scaled[i][j];
            return;
        end

        reciprocal(w, y_reciprocal, y_unshifted, exponent);
        ye = sat32((y_reciprocal * e) >>> 30);
        for (int i = 0; i < 5; i++)
            model_theta[i] = sat32(model_theta[i] + ((gain[i] * ye) >>> 16));
        for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++) begin
                h = sat32((gain[i] * gain[j]) >>> exponent);
                model_p[i][j] = sat32(scaled[i][j] - ((h * y_unshifted) >>> 30));
            end
    endtask

    // BAND STIMULUS

    // Cells of an annulus around (centre_x, centre_y), visited lap after lap
    // in order of angle, one microsecond apart, so that every cell's
    // neighbours are recent and no cell returns within the refractory time.
    int band_x [$];
    int band_y [$];
    int stimulus_time = 1000;
    int planned_x [$];
    int planned_y [$];
    bit planned_pass [$];

    task automatic make_band(input int centre_x, input int centre_y, input int radius2_min, input int radius2_max);
        real angle [$];
        real held;
        int swap;
        band_x.delete();
        band_y.delete();
        for (int x = 0; x < 128; x++)
            for (int y = 0; y < 128; y++)
                if ((x - centre_x) * (x - centre_x) + (y - centre_y) * (y - centre_y) >= radius2_min
                    && (x - centre_x) * (x - centre_x) + (y - centre_y) * (y - centre_y) <= radius2_max) begin
                    band_x.push_back(x);
                    band_y.push_back(y);
                    angle.push_back($atan2(real'(y - centre_y), real'(x - centre_x)));
                end
        for (int i = 1; i < band_x.size(); i++)
            for (int j = i; j > 0 && angle[j - 1] > angle[j]; j--) begin
                held = angle[j];
                angle[j] = angle[j - 1];
                angle[j - 1] = held;
                swap = band_x[j];
                band_x[j] = band_x[j - 1];
                band_x[j - 1] = swap;
                swap = band_y[j];
                band_y[j] = band_y[j - 1];
                band_y[j - 1] = swap;
            end
    endtask

    // Queues laps of the current band, with gap clk_evt cycles before each
    // event, and runs every event through the bench filter.
    task automatic queue_band_laps(input int laps, input int gap);
        int x;
        int y;
        int polarity;
        bit passed;
        logic [31:0] word;
        for (int lap = 0; lap < laps; lap++)
            for (int i = 0; i < band_x.size(); i++) begin
                x = band_x[i];
                y = band_y[i];
                polarity = (i + lap) % 2;
                word = {8'(2 * x + stimulus_random(2)), 8'(2 * y + stimulus_random(2)), 1'(polarity),
                        15'(stimulus_time)};
                event_items.push_back({8'(gap), word});
                planned_x.push_back(x);
                planned_y.push_back(y);
                passed = model_filter(x, y, polarity, stimulus_time);
                planned_pass.push_back(passed);
                stimulus_time++;
            end
    endtask

    function automatic int planned_passes();
        int count;
        count = 0;
        foreach (planned_pass[i])
            if (planned_pass[i])
                count++;
        return count;
    endfunction

    // Compares packet k with the bench model after its update.
    task automatic check_packet_theta(input int k, input string label);
        for (int i = 0; i < 5; i++)
            if (packet_theta[5 * k + i] !== 32'(model_theta[i]))
                fail($sformatf("%s: packet %0d theta[%0d] is %08x, expected %08x", label, k, i,
                               packet_theta[5 * k + i], 32'(model_theta[i])));
    endtask

    // Candidates are the planned passes that also pass the gate; while every
    // gate decision holds under any snapshot, the first QUEUE_DEPTH of them
    // are processed in order whatever the timing, so their packets are known.
    task automatic check_first_packets(input int packets, input string label);
        int k;
        bit accepted;
        int rejects;
        k = 0;
        rejects = 0;
        for (int i = 0; i < planned_x.size() && k < packets; i++) begin
            if (!planned_pass[i] || !model_gate_theta(planned_x[i], planned_y[i], longint'(model_annulus)))
                continue;
            model_update(planned_x[i], planned_y[i], accepted);
            if (!accepted) begin
                rejects++;
                continue;
            end
            if (k >= packet_header.size()) begin
                fail($sformatf("%s: only %0d packets, expected at least %0d", label, packet_header.size(), packets));
                return;
            end
            if (packet_header[k][31:16] !== 16'(k) || packet_header[k][15:8] !== 8'(rejects))
                fail($sformatf("%s: packet %0d header %08x, expected sequence %0d and %0d rejects", label, k,
                               packet_header[k], k, rejects));
            check_packet_theta(k, label);
            rejects = 0;
            k++;
        end
    endtask

    // TESTS

    task automatic test_workload();
        real event_interval;
        real update_interval;
        int first;
        int last;
        string path;
        int golden_count;
        int mismatches;
        int first_mismatch;

        path = {case_dir, "/workload_stretch.hex"};
        if (!file_exists(path)) begin
            fail($sformatf("%s is missing, the update interval cannot be measured", path));
            abort_run = 1;
            wait (0);
        end
        $readmemh(path, file_stretch);
        run_case("workload", 1);

        // event interval over the window in which offers were refused
        if (stall_first_core < 0 || stall_last_transfers == stall_first_transfers) begin
            fail("the event FIFO never filled, no event interval");
        end else begin
            event_interval = real'(stall_last_core - stall_first_core)
                             / real'(stall_last_transfers - stall_first_transfers);
            $display("FIGURE event_interval_cycles %0.3f", event_interval);
            $display("event interval over %0d events and %0d core cycles",
                     stall_last_transfers - stall_first_transfers, stall_last_core - stall_first_core);
            // judged at the printed precision, since the window ends are one word uncertain
            if (event_interval > 2.0005)
                fail($sformatf("event interval %0.3f cycles is over 2.0", event_interval));
        end

        // update interval over the stretch of accepted updates
        first = int'(file_stretch[0]);
        last = int'(file_stretch[1]);
        if (last <= first || last >= packet_cycle.size()) begin
            fail($sformatf("stretch %0d to %0d does not fit %0d packets", first, last, packet_cycle.size()));
        end else begin
            update_interval = real'(packet_cycle[last] - packet_cycle[first]) / real'(last - first);
            $display("FIGURE update_interval_cycles %0.3f", update_interval);
            $display("update interval over packets %0d to %0d", first, last);
            if (update_interval > 24.0)
                fail($sformatf("update interval %0.3f cycles is over 24.0", update_interval));
        end

        // golden cycle trace
        path = {case_dir, "/golden_trace.hex"};
        if (!file_exists(path)) begin
            $display("no golden cycle trace yet, cycle comparison skipped");
        end else begin
            foreach (file_golden[i])
                file_golden[i] = '1;
            $readmemh(path, file_golden);
            if (file_golden[0] == 32'hFFFF_FFFF) begin
                $display("golden cycle trace is empty, cycle comparison skipped");
            end else begin
                golden_count = 0;
                while (golden_count < RESULT_LINES && file_golden[golden_count] != 32'hFFFF_FFFF)
                    golden_count++;
                mismatches = 0;
                first_mismatch = -1;
                for (int i = 0; i < golden_count && i < result_cycle.size(); i++)
                    if (result_cycle[i] != longint'(file_golden[i])) begin
                        mismatches++;
                        if (first_mismatch < 0)
                            first_mismatch = i;
                    end
                if (golden_count != result_cycle.size())
                    fail($sformatf("golden trace has %0d words, the run %0d", golden_count, result_cycle.size()));
                if (mismatches > 0)
                    fail($sformatf("%0d result words off the golden cycle trace, first word %0d at cycle %0d, golden %0d",
                                   mismatches, first_mismatch, result_cycle[first_mismatch],
                                   file_golden[first_mismatch]));
                else
                    $display("cycle trace matches the golden trace over %0d words", golden_count);
            end
        end
        $display("FIGURE cycles %0d", core_edges);
    endtask

    task automatic test_case(input string name);
        run_case(name, 1);
        $display("FIGURE cycles %0d", core_edges);
    endtask

    // REGISTER RING

    task automatic check_all_registers(input string label, input bit counters_zero);
        logic [15:0] values [$];
        bit done;
        read_block(8'h00, 24, values, done);
        if (!done)
            fail($sformatf("%s: register reads not answered", label));
        for (int a = 0; a < 24; a++) begin
            if (is_config(8'(a)) && values[a] !== config_model[a])
                fail($sformatf("%s: register 0x%02x reads %04x, expected %04x", label, a, values[a], config_model[a]));
            if (is_unused(8'(a)) && values[a] !== 16'h0000)
                fail($sformatf("%s: unused address 0x%02x reads %04x", label, a, values[a]));
            if (counters_zero && a > REG_STATUS && a <= REG_UPDATE_COUNT && values[a] !== 16'h0000)
                fail($sformatf("%s: counter 0x%02x reads %0d, expected 0", label, a, values[a]));
        end
    endtask

    task automatic test_ring();
        logic [7:0] addresses [$];
        logic [15:0] values [$];
        logic [15:0] readback [$];
        logic [15:0] status;
        int tags [$];
        int tag;
        logic valid;
        logic [31:0] answer;
        bit done;
        logic [15:0] value;

        power_on();
        ring_background = 1;
        wait_status(16'h0001, 600);

        // defaults and unused addresses
        wait_ring(SNAPSHOT_RING_CYCLES);
        check_all_registers("after reset", 1);
        read_block(8'h17, 233, readback, done);
        foreach (readback[i])
            if (readback[i] !== 16'h0000)
                fail($sformatf("unused address 0x%02x reads %04x", 8'h17 + i, readback[i]));

        // back-to-back writes to every configuration register, then reads
        for (int round = 0; round < 4; round++) begin
            addresses.delete();
            values.delete();
            for (int a = 0; a <= 10; a++) begin
                addresses.push_back(8'(a));
                value = 16'(ring_random(65536));
                if (a == REG_CONTROL)
                    value = 16'h0000;
                if (a == REG_CYCLES_PER_US && value[7:0] == 8'h00)
                    value = 16'h0078;
                if (a == REG_SCRUB_INTERVAL && value < 16'd8)
                    value = 16'd480;
                values.push_back(value);
            end
            config_burst(addresses, values);
            read_block(8'h00, 11, readback, done);
            for (int a = 0; a <= 10; a++)
                if (readback[a] !== (values[a] & register_mask(8'(a))))
                    fail($sformatf("round %0d: register 0x%02x reads %04x after writing %04x", round, a, readback[a],
                                   values[a]));
        end

        // consecutive writes to one register, the last one stays
        tags.delete();
        for (int i = 0; i < 6; i++) begin
            ring_post(1'b1, ring_word(OP_WRITE, 1'b0, NODE, REG_ANNULUS, 16'h1111 * 16'(i + 1)), tag);
            tags.push_back(tag);
        end
        ring_post(1'b1, ring_word(OP_READ, 1'b0, NODE, REG_ANNULUS, 16'h0000), tag);
        tags.push_back(tag);
        foreach (tags[i]) begin
            ring_collect(tags[i], valid, answer);
            if (!(valid && answer[29]))
                fail($sformatf("back-to-back word %0d on annulus not answered", i));
            if (i == 6 && answer[15:0] !== 16'h6666)
                fail($sformatf("read right after writes gave %04x, expected 6666", answer[15:0]));
        end
        wait_ring(SNAPSHOT_RING_CYCLES);
        register_read(REG_ANNULUS, value);
        if (value !== 16'h6666)
            fail($sformatf("annulus reads %04x once the snapshot has come back, expected 6666", value));

        // write and read of one register in consecutive cycles, over every register
        tags.delete();
        for (int a = 0; a <= 10; a++) begin
            value = register_default(8'(a)) ^ 16'(a == REG_CONTROL ? 0 : 1);
            ring_post(1'b1, ring_word(OP_WRITE, 1'b0, NODE, 8'(a), value), tag);
            tags.push_back(tag);
            ring_post(1'b1, ring_word(OP_READ, 1'b0, NODE, 8'(a), 16'h0000), tag);
            tags.push_back(tag);
        end
        for (int i = 0; i < tags.size(); i++) begin
            ring_collect(tags[i], valid, answer);
            if (i % 2 == 1) begin
                value = (register_default(8'(i / 2)) ^ 16'(i / 2 == REG_CONTROL ? 0 : 1)) & register_mask(8'(i / 2));
                if (answer[15:0] !== value)
                    fail($sformatf("read after write of 0x%02x gave %04x, expected %04x", i / 2, answer[15:0], value));
            end
        end

        // read-only and unused addresses take writes and keep their values
        register_read(REG_STATUS, status);
        addresses.delete();
        values.delete();
        for (int a = REG_STATUS; a <= 8'h1F; a++) begin
            addresses.push_back(8'(a));
            values.push_back(16'hFFFF);
        end
        for (int a = 8'h0B; a <= 8'h0F; a++) begin
            addresses.push_back(8'(a));
            values.push_back(16'hA5A5);
        end
        addresses.push_back(8'hFF);
        values.push_back(16'h5A5A);
        config_burst(addresses, values);
        wait_ring(SNAPSHOT_RING_CYCLES);
        check_all_registers("after writes to read-only addresses", 1);
        register_read(REG_STATUS, value);
        if (value !== status)
            fail($sformatf("status %04x changed to %04x by a write", status, value));

        // foreign and idle words in a dense stream
        ring_background = 0;
        tags.delete();
        for (int i = 0; i < 64; i++) begin
            case (i % 8)
                0: ring_post(1'b1, ring_word(OP_WRITE, 1'b0, 5'(i % 5), REG_ANNULUS, 16'hDEAD), tag);
                1: ring_post(1'b1, ring_word(OP_READ, 1'b0, 5'(6 + i % 26), REG_WINDOW_US, 16'hBEEF), tag);
                2: ring_post(1'b1, ring_word(OP_WRITE, 1'b1, NODE, REG_ANNULUS, 16'hDEAD), tag);
                3: ring_post(1'b1, ring_word(OP_RESERVED, 1'b0, NODE, REG_ANNULUS, 16'hDEAD), tag);
                4: ring_post(1'b1, ring_word(OP_IDLE, 1'b0, NODE, REG_ANNULUS, 16'hDEAD), tag);
                5: ring_post(1'b0, 32'(ring_random(32'hFFFF_FFFF)), tag);
                6: ring_post(1'b1, ring_word(OP_READ, 1'b1, NODE, REG_WINDOW_US, 16'h1234), tag);
                default: ring_post(1'b1, 32'(ring_random(32'hFFFF_FFFF)) & 32'h3FFF_FFFF, tag);
            endcase
            tags.push_back(tag);
        end
        foreach (tags[i])
            ring_collect(tags[i], valid, answer);
        register_read(REG_ANNULUS, value);
        if (value === 16'hDEAD)
            fail("a word not addressed to this node wrote annulus");
        ring_background = 1;

        // write order: the engine must start from the configured circle
        config_model_defaults();
        addresses.delete();
        values.delete();
        for (int a = 0; a <= 10; a++) begin
            addresses.push_back(8'(a));
            values.push_back(register_default(8'(a)));
        end
        config_burst(addresses, values);
        wait_ring(SNAPSHOT_RING_CYCLES);
        check_all_registers("defaults written back", 1);

        addresses = '{REG_WINDOW_US, REG_INIT_D, REG_INIT_E, REG_INIT_F, REG_RESIDUAL_MAX, REG_CONTROL};
        values = '{16'd1500, 16'hFC00, 16'h0200, 16'h006E, 16'hFFFF, 16'h0001};
        config_burst(addresses, values);
        model_from_config();
        wait_ring(12);

        clear_results();
        model_clear_surface();
        planned_x.delete();
        planned_y.delete();
        planned_pass.delete();
        make_band(80, 56, 90, 112);
        queue_band_laps(3, 1);
        make_band(64, 64, 240, 272);
        queue_band_laps(1, 1);
        wait_events_taken(200000);
        wait_results_quiet(6, 2000, 200000);
        model_start(16'hFC00, 16'h0200, 16'h006E);
        if (packet_header.size() == 0)
            fail("write order: no packet came");
        else
            check_first_packets(1, "write order");
        $display("write order: %0d packets, first theta d %08x e %08x f %08x", packet_header.size(),
                 packet_theta.size() > 4 ? packet_theta[2] : 0, packet_theta.size() > 4 ? packet_theta[3] : 0,
                 packet_theta.size() > 4 ? packet_theta[4] : 0);
        $display("ring: %0d words checked, %0d reads answered, %0d writes refused", ring_words_checked,
                 ring_reads_answered, ring_writes_refused);
        $display("FIGURE cycles %0d", core_edges);
    endtask

    // CANDIDATE QUEUE AND FRAMES

    task automatic test_queue();
        logic [15:0] counts [$];
        int drops;
        int rejects;
        longint burst_end;
        int spacing;
        int pairs;
        int pairs_with_rejects;
        int burst_first;
        int between;
        int reject_frame;
        bit gate_open;
        longint distance;

        power_on();
        ring_background = 2;
        wait_status(16'h0001, 600);
        config_write(REG_ANNULUS, 16'd4096);
        config_write(REG_RESIDUAL_MAX, 16'hFFFF);
        config_write(REG_CONTROL, 16'h0001);
        model_from_config();
        wait_status(16'h0003, 200);

        // all candidates accepted, queue overflowing
        model_clear_surface();
        planned_x.delete();
        planned_y.delete();
        planned_pass.delete();
        clear_results();
        make_band(64, 64, 200, 312);
        queue_band_laps(8, 0);
        wait_events_taken(400000);
        wait_results_quiet(6, 3000, 400000);
        wait_ring(SNAPSHOT_RING_CYCLES);
        read_counters(counts);
        $display("burst: %0d events, %0d passed, %0d candidates, %0d dropped, %0d rejected, %0d updates, %0d packets",
                 counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], packet_header.size());
        if (counts[0] !== 16'(planned_x.size()))
            fail($sformatf("event_count %0d, %0d events sent", counts[0], planned_x.size()));
        if (counts[1] !== 16'(planned_passes()))
            fail($sformatf("pass_count %0d, the filter rule passes %0d", counts[1], planned_passes()));
        if (counts[3] == 0)
            fail("no candidate dropped in a burst far above the engine's rate");
        if (counts[2] !== counts[5] + counts[4])
            fail($sformatf("candidate_count %0d is not update_count %0d plus reject_count %0d", counts[2], counts[5],
                           counts[4]));
        if (counts[5] !== 16'(packet_header.size()))
            fail($sformatf("update_count %0d, %0d packets", counts[5], packet_header.size()));

        // every snapshot seen must have let every band cell through the gate
        gate_open = 1;
        for (int k = 0; k < packet_header.size(); k++)
            for (int i = 0; i < band_x.size(); i++) begin
                distance = gate_distance(band_x[i], band_y[i], snapshot_of(packet_theta[5 * k]),
                                         snapshot_of(packet_theta[5 * k + 1]), snapshot_of(packet_theta[5 * k + 2]),
                                         snapshot_of(packet_theta[5 * k + 3]), snapshot_of(packet_theta[5 * k + 4]));
                if (distance > model_annulus * 256 || distance < -model_annulus * 256)
                    gate_open = 0;
            end
        if (!gate_open)
            fail("the fit left the band, so gate passes are not known");
        else if (counts[2] + counts[3] !== counts[1])
            fail($sformatf("candidates %0d plus drops %0d differ from gate passes %0d", counts[2], counts[3], counts[1]));
        drops = 0;
        rejects = 0;
        foreach (packet_header[k]) begin
            drops += int'(packet_header[k][7:0]);
            rejects += int'(packet_header[k][15:8]);
        end
        if (drops != int'(counts[3]))
            fail($sformatf("header drops sum to %0d, drop_count %0d", drops, counts[3]));
        if (rejects > int'(counts[4]))
            fail($sformatf("header rejects sum to %0d, over reject_count %0d", rejects, counts[4]));
        model_start(16'h0000, 16'h0000, 16'hFF80);
        check_first_packets(QUEUE_DEPTH, "burst");

        // rejected frames: most candidates fail a tight residual bound
        config_write(REG_RESIDUAL_MAX, 16'd2048);
        wait_ring(12);
        queue_band_laps(10, 0);
        burst_first = packet_header.size();
        wait_events_taken(400000);
        burst_end = core_cycle;
        wait_results_quiet(0, 3000, 400000);
        // Both frame lengths from packets in the dense part of the burst.
        // A packet whose header counts drops followed a full queue.
        pairs = 0;
        pairs_with_rejects = 0;
        reject_frame = -1;
        for (int k = burst_first + 2; k < packet_header.size(); k++) begin
            if (packet_cycle[k] > burst_end - 100 || packet_header[k][7:0] == 8'd0)
                continue;
            spacing = int'(packet_cycle[k] - packet_cycle[k - 1]);
            between = int'(packet_header[k][15:8]);
            pairs++;
            if (between == 0) begin
                if (spacing != FRAME_ACCEPT)
                    fail($sformatf("packets %0d and %0d are %0d cycles apart with no rejection between, expected %0d",
                                   k - 1, k, spacing, FRAME_ACCEPT));
                continue;
            end
            pairs_with_rejects++;
            if ((spacing - FRAME_ACCEPT) % between != 0 || spacing <= FRAME_ACCEPT) begin
                fail($sformatf("packets %0d and %0d are %0d cycles apart with %0d rejected between", k - 1, k,
                               spacing, between));
            end else if (reject_frame < 0) begin
                reject_frame = (spacing - FRAME_ACCEPT) / between;
            end else if ((spacing - FRAME_ACCEPT) / between != reject_frame) begin
                fail($sformatf("packets %0d and %0d are %0d cycles apart with %0d rejected between, not %0d + n * %0d",
                               k - 1, k, spacing, between, FRAME_ACCEPT, reject_frame));
            end
        end
        $display("frames: %0d packet pairs checked, %0d with rejected frames between, rejected frame %0d cycles",
                 pairs, pairs_with_rejects, reject_frame);
        if (pairs < 10 || pairs_with_rejects < 5 || pairs_with_rejects == pairs)
            fail("too few packet pairs to check both frame lengths");
        if (FRAME_REJECT == 0)
            fail($sformatf("rejected frame measured at %0d cycles, but the specification gives no FRAME_REJECT",
                           reject_frame));
        else if (reject_frame != FRAME_REJECT)
            fail($sformatf("rejected frame %0d cycles, FRAME_REJECT is %0d", reject_frame, FRAME_REJECT));
        wait_ring(SNAPSHOT_RING_CYCLES);
        read_counters(counts);
        if (counts[2] !== counts[5] + counts[4])
            fail($sformatf("candidate_count %0d is not update_count %0d plus reject_count %0d", counts[2], counts[5],
                           counts[4]));
        $display("FIGURE cycles %0d", core_edges);
    endtask

    // RESETS IN TRAFFIC

    int transfers_at_core_release = 0;
    int results_at_core_reset = 0;

    always @(posedge rst_core_n)
        transfers_at_core_release = evt_transfers;

    // Asserts the chosen resets at phase ns after a ring edge, each for its
    // minimum time. Core and ring resets last exactly eight ring cycles, so
    // the words given here are driven in the ring cycle in which they end
    // and are taken at the first ring edge after the release.
    task automatic reset_with_access(input bit core, input bit evt, input bit ring, input real phase,
                                     input logic [31:0] first_words [$], output int tags [$]);
        int tag;
        tags.delete();
        @(posedge clk_ring);
        fork
            begin
                #(phase);
                if (core) begin
                    compare_results = 0;
                    ready_mode = 1;
                    results_at_core_reset = results_total;
                end
                fork
                    if (core)
                        pulse_core_reset(CORE_RESET_NS);
                    if (evt)
                        pulse_evt_reset(EVT_RESET_NS);
                    if (ring)
                        pulse_ring_reset(RING_RESET_NS);
                join
            end
        join_none
        repeat (8)
            @(posedge clk_ring);
        foreach (first_words[i]) begin
            ring_post(1'b1, first_words[i], tag);
            tags.push_back(tag);
        end
    endtask

    task automatic collect_all(input int tags [$], input string label);
        logic valid;
        logic [31:0] answer;
        string outcome;
        foreach (tags[i]) begin
            ring_collect(tags[i], valid, answer);
            if (!valid)
                outcome = "lost in reset";
            else if (answer[29])
                outcome = "answered";
            else
                outcome = "passed on unanswered";
            $display("%s: first-cycle ring word %0d %s", label, i, outcome);
        end
    endtask

    // After a core reset, before the clear sweep ends: defaults and zero counters.
    task automatic check_core_defaults(input string label);
        wait_ring(SNAPSHOT_RING_CYCLES);
        check_all_registers(label, 1);
    endtask

    task automatic check_config(input string label);
        logic [15:0] values [$];
        bit done;
        read_block(8'h00, 11, values, done);
        if (!done)
            fail($sformatf("%s: configuration reads not answered", label));
        for (int a = 0; a <= 10; a++)
            if (values[a] !== config_model[a])
                fail($sformatf("%s: register 0x%02x reads %04x, expected %04x", label, a, values[a], config_model[a]));
    endtask

    function automatic logic [31:0] probe_word(input int k);
        return {8'd254, 8'(2 * (k % 128)), 1'b0, 15'(int'(file_events[0][14:0]) + k)};
    endfunction

    task automatic offer_probe(input logic [31:0] word);
        event_items.push_back({8'd0, word});
        do
            @(posedge clk_evt);
        while (!(evt_valid && evt_ready === 1'b1 && evt_data == word));
    endtask

    task automatic read_event_count(output logic [15:0] count);
        register_read(REG_EVENT_COUNT, count);
    endtask

    // A reset placed at offsets after the edge that wrote one event into the
    // event FIFO, covering the pointer crossings both ways. The event is
    // counted once or not at all, and the FIFO works afterwards.
    task automatic fifo_transfer_sweep(input bit core, input int phases, input real step);
        logic [15:0] count_before;
        logic [15:0] count_after;
        logic [15:0] count_last;
        for (int k = 0; k < phases; k++) begin
            wait_ring(SNAPSHOT_RING_CYCLES);
            read_event_count(count_before);
            offer_probe(probe_word(2 * k));
            #(0.3 + step * k);
            if (core)
                pulse_core_reset(CORE_RESET_NS);
            else
                pulse_evt_reset(EVT_RESET_NS);
            if (core)
                wait_status(16'h0001, 600);
            wait_ring(SNAPSHOT_RING_CYCLES);
            read_event_count(count_after);
            if (core && count_after !== 16'd0)
                fail($sformatf("core reset %0.1f ns after a FIFO write: event_count %0d, expected 0", 0.3 + step * k,
                               count_after));
            if (!core && count_after !== count_before && count_after !== count_before + 16'd1)
                fail($sformatf("event reset %0.1f ns after a FIFO write: event_count went from %0d to %0d",
                               0.3 + step * k, count_before, count_after));
            offer_probe(probe_word(2 * k + 1));
            wait_ring(SNAPSHOT_RING_CYCLES);
            read_event_count(count_last);
            if (count_last !== count_after + 16'd1)
                fail($sformatf("after the reset at %0.1f ns one event moved event_count from %0d to %0d",
                               0.3 + step * k, count_after, count_last));
        end
        if (core)
            $display("FIFO transfer sweep: %0d core resets", phases);
        else
            $display("FIFO transfer sweep: %0d event resets", phases);
    endtask

    // A reset placed at offsets around the edge that takes a ring write,
    // over the time the write needs to reach the core. The register ends up
    // with the old or the new value, and nothing else changes.
    task automatic ring_write_sweep(input bit core, input int phases, input real step);
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [15:0] value;
        int tag;
        real offset;
        ring_read_checks = 0;
        for (int k = 0; k < phases; k++) begin
            old_value = config_model[REG_ANNULUS];
            new_value = 16'h0101 * 16'(k + 1) ^ 16'h8000;
            offset = -20.37 + step * k;
            @(posedge clk_ring);
            ring_post(1'b1, ring_word(OP_WRITE, 1'b0, NODE, REG_ANNULUS, new_value), tag);
            #(40.0 + offset);
            if (core)
                pulse_core_reset(CORE_RESET_NS);
            else
                pulse_ring_reset(RING_RESET_NS);
            begin
                logic valid;
                logic [31:0] answer;
                ring_collect(tag, valid, answer);
            end
            wait_ring(SNAPSHOT_RING_CYCLES + 8);
            register_read(REG_ANNULUS, value);
            if (core) begin
                if (value !== register_default(REG_ANNULUS))
                    fail($sformatf("core reset %0.1f ns after a ring write: annulus %04x, expected the default",
                                   offset, value));
            end else begin
                if (value !== old_value && value !== new_value)
                    fail($sformatf("ring reset %0.1f ns after a ring write: annulus %04x, neither %04x nor %04x",
                                   offset, value, old_value, new_value));
                config_model[REG_ANNULUS] = value;
            end
            check_config($sformatf("%s reset %0.1f ns after a ring write", core ? "core" : "ring", offset));
            wait_ring(20);
            check_config($sformatf("%s reset %0.1f ns after a ring write, later", core ? "core" : "ring", offset));
        end
        ring_read_checks = 1;
        $display("ring write sweep: %0d %s resets", phases, core ? "core" : "ring");
    endtask

    task automatic wait_events_sent(input int count, input int limit_evt_cycles);
        int waited;
        waited = 0;
        while (events_sent < count && waited < limit_evt_cycles && (event_items.size() > 0 || event_offer)) begin
            @(posedge clk_evt);
            waited++;
        end
    endtask

    task automatic test_reset_core();
        logic [31:0] words [$];
        int tags [$];
        logic [15:0] count;

        // core reset in traffic, with accesses in the first cycle after it
        start_case(case_name, 2);
        ring_background = 2;
        wait_events_sent(case_event_words / 4 + int'(stimulus_random(case_event_words / 3 + 1)), 2000000);
        words = '{ring_word(OP_WRITE, 1'b0, NODE, REG_SUPPORT_MIN, 16'd3),
                  ring_word(OP_READ, 1'b0, NODE, REG_WINDOW_US, 16'h0000),
                  ring_word(OP_WRITE, 1'b0, NODE, REG_REFRACTORY_US, 16'd77)};
        reset_with_access(1, 0, 0, 1.5 + real'(stimulus_random(37)), words, tags);
        collect_all(tags, "core reset");
        check_core_defaults("core reset in traffic");
        wait_status(16'h0001, 600);
        event_items.delete();
        wait_events_taken(100000);
        wait_ring(SNAPSHOT_RING_CYCLES);
        read_event_count(count);
        if (int'(count) != evt_transfers - transfers_at_core_release)
            fail($sformatf("event_count %0d after the core reset, %0d events written since", count,
                           evt_transfers - transfers_at_core_release));
        if (results_total != results_at_core_reset)
            fail("result words came after a core reset with tracking off");
        ring_background = 1;

        // placed over a ring write and over an event FIFO write
        ring_write_sweep(1, 16, 24.0);
        fifo_transfer_sweep(1, 16, 4.1);

        // everything again from a clean start, compared word for word
        ring_background = 2;
        start_case(case_name, 1);
        finish_case();
    endtask

    task automatic test_reset_evt();
        logic [15:0] counts [$];
        int resets;
        int packets;

        start_case(case_name, 1);
        compare_results = 0;
        ring_background = 2;
        resets = 0;
        for (int i = 0; i < 6; i++) begin
            wait_events_sent(events_sent + 20 + int'(stimulus_random(case_event_words / 8 + 1)), 2000000);
            if (event_items.size() == 0)
                break;
            @(posedge clk_evt);
            #(0.5 + real'(stimulus_random(90)) / 10.0);
            pulse_evt_reset(EVT_RESET_NS);
            resets++;
        end
        wait_events_taken(case_evt_cycles() + 100000);
        wait_results_quiet(0, 3000, 400000);
        wait_ring(SNAPSHOT_RING_CYCLES);
        read_counters(counts);
        packets = packet_header.size();
        $display("%0d event resets: %0d events written, event_count %0d, %0d packets", resets, evt_transfers,
                 counts[0], packets);
        if (int'(counts[0]) > evt_transfers || int'(counts[0]) < evt_transfers - EVENT_FIFO_DEPTH * resets)
            fail($sformatf("event_count %0d after %0d event resets and %0d events written", counts[0], resets,
                           evt_transfers));
        if (counts[2] !== counts[4] + counts[5])
            fail($sformatf("candidate_count %0d is not update_count %0d plus reject_count %0d", counts[2], counts[5],
                           counts[4]));
        if (int'(counts[5]) != packets)
            fail($sformatf("update_count %0d, %0d packets", counts[5], packets));
        check_config("after event resets");

        ring_background = 1;
        fifo_transfer_sweep(0, 16, 4.1);
        $display("FIGURE cycles %0d", core_edges);
    endtask

    task automatic test_reset_ring();
        logic [31:0] words [$];
        int tags [$];
        int resets;

        start_case(case_name, 1);
        ring_background = 2;
        resets = 0;
        for (int i = 0; i < 6; i++) begin
            wait_events_sent(events_sent + 20 + int'(stimulus_random(case_event_words / 8 + 1)), 2000000);
            if (event_items.size() == 0)
                break;
            words = '{ring_word(OP_READ, 1'b0, NODE, REG_WINDOW_US, 16'h0000),
                      ring_word(OP_WRITE, 1'b0, NODE, REG_WINDOW_US, config_model[REG_WINDOW_US]),
                      ring_word(OP_READ, 1'b0, NODE, REG_CONTROL, 16'h0000)};
            reset_with_access(0, 0, 1, 1.5 + real'(stimulus_random(37)), words, tags);
            collect_all(tags, "ring reset");
            resets++;
        end
        $display("%0d ring resets during the case", resets);
        finish_case();
        check_config("after ring resets");

        ring_background = 1;
        ring_write_sweep(0, 20, 20.0);
        $display("FIGURE cycles %0d", core_edges);
    endtask

    // All three resets together, each at its minimum, from a state left by
    // random traffic and random configuration writes.
    task automatic test_reset_all();
        logic [31:0] words [$];
        int tags [$];
        int first;
        logic [7:0] address;
        logic [15:0] count;

        start_case(case_name, 2);
        compare_results = 0;
        for (int round = 0; round < 4; round++) begin
            event_items.delete();
            first = int'(stimulus_random(case_event_lines / 2 + 1));
            queue_case_events(first, 100 + int'(stimulus_random(300)));
            ready_mode = 2 + int'(stimulus_random(2));
            ring_background = 2;
            repeat (int'(stimulus_random(6))) begin
                address = 8'(stimulus_random(11));
                if (address != REG_CONTROL)
                    config_write(address, 16'(stimulus_random(65536)) & register_mask(address)
                                          | (address == REG_SCRUB_INTERVAL ? 16'd8 : 16'd0)
                                          | (address == REG_CYCLES_PER_US ? 16'd1 : 16'd0));
            end
            wait_ring(10 + int'(stimulus_random(200)));

            words = '{ring_word(OP_READ, 1'b0, NODE, REG_STATUS, 16'h0000),
                      ring_word(OP_WRITE, 1'b0, NODE, REG_SUPPORT_MIN, 16'd4),
                      ring_word(OP_READ, 1'b0, NODE, REG_SUPPORT_MIN, 16'h0000)};
            reset_with_access(1, 1, 1, 1.5 + real'(stimulus_random(37)), words, tags);
            collect_all(tags, $sformatf("all resets, round %0d", round));
            event_items.delete();
            check_core_defaults($sformatf("all resets, round %0d", round));
            wait_status(16'h0001, 600);
            wait_events_taken(100000);
            wait_ring(SNAPSHOT_RING_CYCLES);
            read_event_count(count);
            if (int'(count) != evt_transfers - transfers_at_core_release)
                fail($sformatf("round %0d: event_count %0d after the resets, %0d events written since", round, count,
                               evt_transfers - transfers_at_core_release));
            apply_case_config();
            wait_status(16'h0003, 200);
        end

        // a clean run of the case must still match word for word
        ring_background = 2;
        start_case(case_name, 1);
        finish_case();
    endtask

    // Random res_ready with long low stretches. A stall can fill the
    // candidate queue, and a drop changes every later word, so the words are
    // compared up to the first header that counts a drop. The filter does
    // not depend on timing, so its counters must still match.
    task automatic test_backpressure();
        logic [15:0] counts [$];
        int drops;
        start_case(case_name, 3);
        ring_background = 2;
        compare_until_drop = 1;
        compare_stopped = -1;
        wait_events_taken(case_evt_cycles() + 100000);
        wait_results_quiet(0, 3000, 400000);
        ready_mode = 1;
        wait_results_quiet(0, 100, 10000);
        wait_ring(SNAPSHOT_RING_CYCLES);
        read_counters(counts);
        $display("backpressure: %0d words, compared up to word %0d, ready high in %0d of %0d cycles", results_total,
                 compare_stopped < 0 ? expected_index : compare_stopped, ready_high_cycles, ready_cycles);
        $display("counters: events %0d, passed %0d, candidates %0d, dropped %0d, rejected %0d, updates %0d",
                 counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
        if (counts[0] !== file_counts[0] || counts[1] !== file_counts[1])
            fail($sformatf("event_count %0d and pass_count %0d, expected %0d and %0d", counts[0], counts[1],
                           file_counts[0], file_counts[1]));
        if (counts[2] + counts[3] !== file_counts[2] + file_counts[3])
            fail($sformatf("candidates %0d plus drops %0d, expected %0d gate passes", counts[2], counts[3],
                           file_counts[2] + file_counts[3]));
        if (counts[2] !== counts[4] + counts[5])
            fail($sformatf("candidate_count %0d is not update_count %0d plus reject_count %0d", counts[2], counts[5],
                           counts[4]));
        if (int'(counts[5]) != packet_header.size())
            fail($sformatf("update_count %0d, %0d packets", counts[5], packet_header.size()));
        drops = 0;
        foreach (packet_header[k])
            drops += int'(packet_header[k][7:0]);
        if (drops > int'(counts[3]))
            fail($sformatf("header drops sum to %0d, over drop_count %0d", drops, counts[3]));
        if (counts[3] == 0) begin
            if (expected_index != case_result_lines)
                fail($sformatf("no drop, but %0d of %0d words compared", expected_index, case_result_lines));
            for (int i = 2; i < 6; i++)
                if (counts[i] !== file_counts[i])
                    fail($sformatf("no drop, but counter %0d reads %0d, expected %0d", i, counts[i], file_counts[i]));
        end
        compare_results = 0;
        compare_until_drop = 0;
        $display("FIGURE cycles %0d", core_edges);
    endtask

    // MAIN

    initial begin : main
        real limit;
        bit known;
        string tests [$];
        string follow_list;
        tests = '{"workload", "quiet", "wrap", "epoch", "ceiling", "ring", "queue", "backpressure", "reset_core",
                  "reset_evt", "reset_ring", "reset_all", "first_pass", "behind", "drift"};
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cases=%s", case_dir))
            case_dir = "tests/cases";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "epoch";
        trace_results = $test$plusargs("trace");
        stimulus_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 1;
        ring_state = 32'h85EB_CA6B ^ (seed * 32'h0100_0193) | 1;
        ready_state = 32'hC2B2_AE35 ^ (seed * 32'h0001_0003) | 1;
        noise_state = 32'h27D4_EB2F ^ (seed * 32'h0000_1001) | 1;
        config_model_defaults();
        model_clear_surface();
        if ($value$plusargs("then=%s", follow_list))
            split_names(follow_list, follow_tests);
        // watchdog at about twice the normal length of each run
        if (!$value$plusargs("limit_ns=%f", limit)) begin
            limit = run_limit_ns(test_name);
            foreach (follow_tests[i])
                limit += run_limit_ns(follow_tests[i]);
        end
        fork
            watchdog(limit);
        join_none
        $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period);

        known = 0;
        foreach (tests[i])
            if (tests[i] == test_name)
                known = 1;
        if (!known) begin
            fail($sformatf("unknown test %s", test_name));
            finish_run();
        end
        foreach (follow_tests[k]) begin
            known = 0;
            foreach (tests[i])
                if (tests[i] == follow_tests[k] && is_case_test(tests[i]))
                    known = 1;
            if (!known) begin
                fail($sformatf("%s cannot follow another test, only case runs can", follow_tests[k]));
                finish_run();
            end
        end
    end

    // One process per run keeps each coroutine small.
    initial begin
        #0.1;
        if (test_name == "workload") begin
            test_workload();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (is_case_test(test_name)) begin
            test_case(test_name);
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "ring") begin
            test_ring();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "queue") begin
            test_queue();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "backpressure") begin
            test_backpressure();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "reset_core") begin
            test_reset_core();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "reset_evt") begin
            test_reset_evt();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "reset_ring") begin
            test_reset_ring();
            end_run();
        end
    end

    initial begin
        #0.1;
        if (test_name == "reset_all") begin
            test_reset_all();
            end_run();
        end
    end

endmodule
