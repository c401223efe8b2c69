`timescale 1ns/1ps

module result_stream_tb;

    lyrebird_tb bench ();

    // RESULT STREAM
    // One line per transfer: core cycle, word and res_last. The cycle counts
    // clk_core rising edges since rst_core_n rose, the transfer edge
    // included, as in the bench's golden trace.

    string stream_path;
    int stream_file = 0;
    longint core_cycle = 0;
    int words = 0;

    initial begin
        if (!$value$plusargs("stream=%s", stream_path)) begin
            $display("ERROR: +stream=FILE is required");
            $finish;
        end
        stream_file = $fopen(stream_path, "w");
        if (stream_file == 0) begin
            $display("ERROR: cannot write %s", stream_path);
            $finish;
        end
    end

    always @(posedge bench.clk_core) begin
        if (!bench.rst_core_n) begin
            core_cycle = 0;
        end else begin
            core_cycle++;
            if (bench.res_valid === 1'b1 && bench.res_ready === 1'b1 && stream_file != 0) begin
                $fdisplay(stream_file, "%0d %08x %b", core_cycle, bench.res_data, bench.res_last);
                words++;
            end
        end
    end

    // The end line tells a finished run from one that stopped.
    final begin
        if (stream_file != 0) begin
            $fdisplay(stream_file, "END %0d", words);
            $fclose(stream_file);
        end
    end

endmodule
