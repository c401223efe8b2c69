// Event ingress with the readout FIFO, 2x2 binning and timestamp extension.
module evt_ingress (
    // READOUT SIDE
    input  logic        clk_evt,
    input  logic        evt_rst_n,
    input  logic        evt_valid,
    output logic        evt_ready,
    input  logic [31:0] evt_data,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        ev_valid,
    input  logic        ev_ready,
    output logic [6:0]  ev_x,
    output logic [6:0]  ev_y,
    output logic        ev_pol,
    output logic [15:0] ev_time,
    output logic [15:0] now,
    input  logic [7:0]  cycles_per_us
);

    logic        core_alive;
    logic        evt_block;
    logic        evt_alive;
    logic        core_block;

    logic        fifo_valid;
    logic        fifo_take;
    logic [31:0] fifo_data;

    logic        word_valid;
    logic [6:0]  word_x;
    logic [6:0]  word_y;
    logic        word_pol;
    logic [14:0] word_sum;
    logic        word_load;
    logic        out_load;

    logic [7:0]  us_count;
    logic [7:0]  us_reload;
    logic        us_tick;
    logic        first_event;
    logic [14:0] offset;
    logic [15:0] stamp_difference;
    logic [15:0] event_time;
    logic        event_behind;
    logic        event_taken;
    logic [14:0] lag;                        // us by which the newest event lies behind now
    logic [14:0] behind_by;
    logic        lag_zero;
    logic        sweep_done;
    logic        sweep_active;
    logic [8:0]  sweep_address;
    logic [15:0] now_plus;
    logic [15:0] later_time;
    logic [14:0] word_sum_plus;

    // RESET GUARDS
    cell_sync2 u_core_alive_sync (
        .clk   (clk_evt),
        .rst_n (evt_rst_n),
        .d     (rst_n),
        .q     (core_alive)
    );

    always_ff @(posedge clk_evt or negedge evt_rst_n) begin
        if (!evt_rst_n) begin
            evt_block <= 1'b1;
        end else begin
            evt_block <= !core_alive;
        end
    end

    cell_sync2 u_evt_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (evt_rst_n),
        .q     (evt_alive)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_block <= 1'b1;
        end else begin
            core_block <= !evt_alive;
        end
    end

    // EVENT FIFO
    async_fifo #(
        .WIDTH      (32),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .wr_clk   (clk_evt),
        .wr_rst_n (evt_rst_n),
        .wr_open  (core_alive && !evt_block),
        .wr_clear (evt_block),
        .scan_en  (scan_en),
        .wr_valid (evt_valid),
        .wr_data  (evt_data),
        .wr_ready (evt_ready),
        .wr_count (),
        .wr_words (),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_open  (evt_alive && !core_block),
        .rd_clear (core_block),
        .rd_take  (fifo_take),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_data)
    );

    // READ STAGE
    // The read stage adds the offset. It stays empty while the first event
    // after a reset sets the offset, which costs one cycle once.
    assign out_load = word_valid && sweep_done && (!ev_valid || ev_ready);
    assign fifo_take = !word_valid || (out_load && !first_event);
    assign word_load = fifo_valid && fifo_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (word_load) begin
            word_valid <= 1'b1;
        end else if (out_load) begin
            word_valid <= 1'b0;
        end
    end

    // column[7:1] and row[7:1]
    always_ff @(posedge clk) begin
        if (word_load) begin
            word_x     <= fifo_data[31:25];
            word_y     <= fifo_data[23:17];
            word_pol   <= fifo_data[15];
            word_sum   <= fifo_data[14:0] + offset;
        end
    end

    // CLEAR SWEEP
    // A copy of the time surface's clear-sweep counter. Both leave reset with
    // the core reset and count the same 512 cycles, so this sweep_done equals
    // the time surface's at every cycle; the copy keeps the time surface's
    // register out of the paths into now. Kept, so that synthesis does not
    // merge it with the original.
    (* keep *)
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

    // MICROSECOND TIME
    assign us_reload = (cycles_per_us == 8'd0) ? 8'd0 : cycles_per_us - 8'd1;
    assign us_tick = sweep_done && (us_count == 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            us_count <= '0;
        end else if (!sweep_done || us_tick) begin
            us_count <= us_reload;
        end else begin
            us_count <= us_count - 8'd1;
        end
    end

    // TIMESTAMP EXTENSION
    // The low 15 bits of t are the stamp plus offset. Bit 15 is now[15]
    // corrected by the sign of d and the borrow of the subtraction, which
    // equals now + d without a second adder.
    assign stamp_difference = {1'b0, word_sum} - {1'b0, now[14:0]};
    assign event_time = first_event ? now : {now[15] ^ stamp_difference[15] ^ stamp_difference[14], word_sum};
    assign event_taken = out_load && !first_event;
    assign event_behind = !first_event && stamp_difference[14];
    assign behind_by = now[14:0] - word_sum;

    // now + tick and event_time + tick are selected between the value and
    // its increment, both taken from registers, so that the tick, the sweep
    // and the handshake only drive the last multiplexers. The first event
    // takes event_time = now, which the last branch gives.
    assign now_plus = now + 16'd1;
    assign word_sum_plus = word_sum + 15'd1;
    assign later_time = us_tick ? {event_time[15] ^ (&word_sum), word_sum_plus} : event_time;

    // An event behind now leaves now where it is and holds its steps until
    // the readout's time, counted on from that event, has caught up. So now
    // never steps back, and a core clock faster than the readout's
    // microsecond adds no lag beyond one event interval's drift. After the
    // sweep now is 18,432, the scrub's rewrite age, so that every cleared
    // cell reads exactly as old as a rewritten one.
    assign lag_zero = lag == 15'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 16'h4800;
        end else if (!sweep_done) begin
            now <= 16'h4800;
        end else if (event_taken && !event_behind) begin
            now <= later_time;
        end else if (us_tick && lag_zero && !event_taken) begin
            now <= now_plus;
        end
    end

    // ~d is the lag less the tick of the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag <= '0;
        end else if (!sweep_done) begin
            lag <= '0;
        end else if (event_taken) begin
            if (!event_behind) begin
                lag <= '0;
            end else if (us_tick) begin
                lag <= ~stamp_difference[14:0];
            end else begin
                lag <= behind_by;
            end
        end else if (us_tick && !lag_zero) begin
            lag <= lag - 15'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_event <= 1'b1;
            offset      <= '0;
        end else if (out_load && first_event) begin
            first_event <= 1'b0;
            offset      <= now[14:0] - word_sum;
        end
    end

    // OUTPUT STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_valid <= 1'b0;
        end else if (out_load) begin
            ev_valid <= 1'b1;
        end else if (ev_ready) begin
            ev_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            ev_x    <= word_x;
            ev_y    <= word_y;
            ev_pol  <= word_pol;
            ev_time <= event_time;
        end
    end

endmodule
