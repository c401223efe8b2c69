`timescale 1ns/10ps

module scan_shift_tb;

    // TESTER PORTS

    logic        clk_core = 1'b0;
    logic        clk_evt = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_evt_n = 1'b1;
    logic        rst_ring_n = 1'b1;
    logic        evt_valid = 1'b0;
    logic [31:0] evt_data = '0;
    logic        res_ready = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;

    wire         evt_ready;
    wire         res_valid;
    wire  [31:0] res_data;
    wire         res_last;
    wire         ring_out_valid;
    wire  [31:0] ring_out_data;
    wire  [7:0]  scan_out;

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
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // VECTORS
    // One line a tester cycle of 40 ns: control word, scan_in, evt_data and
    // ring_in_data in hex. Control bits 2..0 select the clocks that pulse,
    // then scan_en, test_mode, the three resets, evt_valid, res_ready and
    // ring_in_valid. scan_out is strobed 10 ns into the cycle, before the
    // rising edge at 20 ns.

    initial begin
        string       vector_path;
        string       result_path;
        int          vectors;
        int          results;
        int          fields;
        int          cycles;
        logic [15:0] control;
        logic [7:0]  scan_word;
        logic [31:0] evt_word;
        logic [31:0] ring_word;

        if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path)) begin
            $display("ERROR: +vectors= and +results= are required");
            $fatal(1);
        end
        vectors = $fopen(vector_path, "r");
        results = $fopen(result_path, "w");
        if (vectors == 0 || results == 0) begin
            $display("ERROR: cannot open %s or %s", vector_path, result_path);
            $fatal(1);
        end

        cycles = 0;
        forever begin
            fields = $fscanf(vectors, "%h %h %h %h\n", control, scan_word, evt_word, ring_word);
            if (fields != 4) break;

            scan_en = control[3];
            test_mode = control[4];
            rst_core_n = control[5];
            rst_evt_n = control[6];
            rst_ring_n = control[7];
            evt_valid = control[8];
            res_ready = control[9];
            ring_in_valid = control[10];
            scan_in = scan_word;
            evt_data = evt_word;
            ring_in_data = ring_word;

            #10;
            $fwrite(results, "%b\n", scan_out);
            #10;
            clk_core = control[0];
            clk_evt = control[1];
            clk_ring = control[2];
            #20;
            clk_core = 1'b0;
            clk_evt = 1'b0;
            clk_ring = 1'b0;
            cycles++;
        end

        if (!$feof(vectors)) begin
            $display("ERROR: unreadable vector after cycle %0d", cycles);
            $fatal(1);
        end
        $fwrite(results, "END %0d\n", cycles);
        $fclose(results);
        $finish;
    end

endmodule
