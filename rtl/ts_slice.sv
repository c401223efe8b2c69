// One polarity of the time surface: eight banks, crossbar, bypass, filter and scrub.
// Its registers carry (* keep *): flat synthesis would otherwise merge the two
// slices' equal pipeline registers, and the bank pairs' copies of them, into
// one flop that drives the whole strip.
module ts_slice #(
    parameter int BASE = 0                   // instance index of the first bank
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        take,                 // event of this polarity transferred
    input  logic [6:0]  take_x,
    input  logic [6:0]  take_y,
    input  logic        event_valid,          // the same event, registered
    input  logic [6:0]  event_x,
    input  logic [6:0]  event_y,
    input  logic [15:0] event_time,
    input  logic [15:0] now,
    input  logic [13:0] window_us,
    input  logic [13:0] refractory_us,
    input  logic [3:0]  support_min,
    input  logic [15:0] scrub_interval,
    output logic        pass_valid,
    output logic [6:0]  pass_x,
    output logic [6:0]  pass_y
);

    // PHASE AND SWEEP COPIES
    // Equal to the time surface's read_phase and sweep_active in every cycle.
    // The scrub's word address counts the sweep's words, and sweep_end is set
    // in the sweep's last cycle.
    logic       read_phase;
    logic       sweep_active;
    logic       sweep_end;
    logic [8:0] scrub_address;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_phase   <= 1'b0;
            sweep_active <= 1'b1;
            sweep_end    <= 1'b0;
        end else begin
            read_phase <= ~read_phase;
            sweep_end  <= sweep_active & (scrub_address == 9'd510);
            if (sweep_end) begin
                sweep_active <= 1'b0;
            end
        end
    end

    // EVENT PIPELINE
    // read: port holds the read, access: bank reads, capture: data in the
    // capture flops, filter: neighbours' results at the filter
    logic        read_valid;
    logic        access_valid;
    logic        capture_valid;
    logic        filter_valid;
    logic [6:0]  read_x;                     // event fields carry no reset
    logic [6:0]  read_y;
    logic [15:0] read_time;
    logic [6:0]  access_x;
    logic [6:0]  access_y;
    logic [15:0] access_time;
    logic [6:0]  capture_x;
    logic [6:0]  capture_y;
    logic [15:0] capture_time;
    logic [6:0]  filter_x;
    logic [6:0]  filter_y;
    logic [15:0] filter_time;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            access_valid  <= 1'b0;
            capture_valid <= 1'b0;
            filter_valid  <= 1'b0;
        end else begin
            read_valid    <= event_valid;
            access_valid  <= read_valid;
            capture_valid <= access_valid;
            filter_valid  <= capture_valid;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        read_x       <= event_x;
        read_y       <= event_y;
        read_time    <= event_time;
        access_x     <= read_x;
        access_y     <= read_y;
        access_time  <= read_time;
        capture_x    <= access_x;
        capture_y    <= access_y;
        capture_time <= access_time;
        filter_x     <= capture_x;
        filter_y     <= capture_y;
        filter_time  <= capture_time;
    end

    // WINDOW BOUNDS
    // A cell is younger than a limit when it lies between (time - limit + 1)
    // and time, modulo 2^16. Both lower ends are computed in the read stage,
    // so that the bank pairs copy them from registers, and window_us and
    // refractory_us are sampled at edge R.
    logic [16:0] refractory_bound;
    logic [16:0] window_bound;
    logic [15:0] access_refractory_first;    // no reset, used only with access_valid
    logic        access_refractory_wraps;
    logic        access_refractory_empty;
    logic [15:0] access_window_first;
    logic        access_window_wraps;
    logic        access_window_empty;

    assign refractory_bound = {1'b0, read_time} + 17'd1 - {3'd0, refractory_us};
    assign window_bound = {1'b0, read_time} + 17'd1 - {3'd0, window_us};

    (* keep *)
    always_ff @(posedge clk) begin
        access_refractory_first <= refractory_bound[15:0];
        access_refractory_wraps <= refractory_bound[16];
        access_refractory_empty <= refractory_us == 14'd0;
        access_window_first     <= window_bound[15:0];
        access_window_wraps     <= window_bound[16];
        access_window_empty     <= window_us == 14'd0;
    end

    // BYPASS MATCH
    // The event in the filter stage is the previous event of this slice, and
    // its write lands one cycle after the access stage reads the banks. Its
    // timestamp is tested here against both limits of the new event.
    // Neighbours are numbered row by row, skipping the centre:
    // 0 1 2 above, 3 left, 4 right, 5 6 7 below.
    logic [7:0] delta_x;
    logic [7:0] delta_y;
    logic [2:0] match_column;                // previous cell at x-1, x, x+1
    logic [2:0] match_row;                   // previous cell at y-1, y, y+1
    logic [7:0] access_match;
    logic       access_match_own;
    logic       bypass_refractory;
    logic       bypass_recent;

    assign delta_x = {1'b0, filter_x} - {1'b0, access_x};
    assign delta_y = {1'b0, filter_y} - {1'b0, access_y};
    assign match_column = {delta_x == 8'd1, delta_x == 8'd0, delta_x == 8'hff};
    assign match_row = filter_valid ? {delta_y == 8'd1, delta_y == 8'd0, delta_y == 8'hff} : 3'b000;
    assign access_match_own = match_row[1] & match_column[1];
    assign access_match[0] = match_row[0] & match_column[0];
    assign access_match[1] = match_row[0] & match_column[1];
    assign access_match[2] = match_row[0] & match_column[2];
    assign access_match[3] = match_row[1] & match_column[0];
    assign access_match[4] = match_row[1] & match_column[2];
    assign access_match[5] = match_row[2] & match_column[0];
    assign access_match[6] = match_row[2] & match_column[1];
    assign access_match[7] = match_row[2] & match_column[2];

    ts_recent u_bypass_refractory (
        .stamp  (filter_time),
        .first  (access_refractory_first),
        .last   (access_time),
        .wraps  (access_refractory_wraps),
        .empty  (access_refractory_empty),
        .recent (bypass_refractory)
    );

    ts_recent u_bypass_window (
        .stamp  (filter_time),
        .first  (access_window_first),
        .last   (access_time),
        .wraps  (access_window_wraps),
        .empty  (access_window_empty),
        .recent (bypass_recent)
    );

    // BYPASS STAGES
    // All of these are data, used only with capture_valid or filter_valid.
    logic       capture_bypass_refractory;
    logic       capture_bypass_recent;
    logic [7:0] capture_match;
    logic       filter_bypass_recent;
    logic [7:0] filter_match;

    (* keep *)
    always_ff @(posedge clk) begin
        capture_bypass_refractory <= bypass_refractory;
        capture_bypass_recent     <= bypass_recent;
        capture_match             <= access_match;
        filter_bypass_recent      <= capture_bypass_recent;
        filter_match              <= capture_match;
    end

    // SCRUB
    logic [7:0] scrub_read;
    logic [7:0] scrub_read_request;
    logic [7:0] scrub_write_request;

    ts_scrub u_scrub (
        .clk            (clk),
        .rst_n          (rst_n),
        .sweep_active   (sweep_active),
        .read_phase     (read_phase),
        .scrub_interval (scrub_interval),
        .grant          (|scrub_read),
        .read_request   (scrub_read_request),
        .write_request  (scrub_write_request),
        .address        (scrub_address)
    );

    // BANK PAIRS
    // A pair is one column of the bank map (banks 2 * pair and 2 * pair + 1),
    // whose macros face each other across the channel. It keeps its own copy
    // of every register that its ports read, so that each bank read and write
    // starts from flops next to the macros. The copies are separate registers
    // of each generate block, since synthesis merges an unpacked array of
    // equal registers into one.
    logic [7:0]       enable_next;
    logic [7:0]       read_next;
    logic [7:0]       write_next;
    logic [7:0][8:0]  address_next;
    logic [7:0][15:0] data_next;
    logic [7:0][3:0]  lane_mask_next;
    logic [7:0]       bank_write;
    logic [7:0][63:0] bank_word;
    logic [7:0][3:0]  bank_recent;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic        sweep;
        logic        valid;
        logic [6:0]  x;                      // no reset, used only with valid
        logic [6:0]  y;
        logic [15:0] timestamp;              // capture stage from here on, no reset
        logic [1:0]  lane;
        logic [8:0]  write_address;
        logic [15:0] window_first;
        logic        window_wraps;
        logic        window_empty;
        logic [15:0] refractory_first;
        logic        refractory_wraps;
        logic        refractory_empty;
        logic [15:0] visit_now;              // no reset, used only in a scrub write slot
        logic [1:0]  scrub_slot;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sweep <= 1'b1;
                valid <= 1'b0;
            end else begin
                if (sweep_end) begin
                    sweep <= 1'b0;
                end
                valid <= take;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            x                <= take_x;
            y                <= take_y;
            timestamp        <= access_time;
            lane             <= access_x[1:0];
            write_address    <= {access_y[6:2], access_x[6:3]};
            window_first     <= access_window_first;
            window_wraps     <= access_window_wraps;
            window_empty     <= access_window_empty;
            refractory_first <= access_refractory_first;
            refractory_wraps <= access_refractory_wraps;
            refractory_empty <= access_refractory_empty;
        end

        // now is sampled in every read slot that the visit may take in this
        // pair. The last sample before the visit leaves pending is that of
        // the granted slot.
        (* keep *)
        always_ff @(posedge clk) begin
            if (|scrub_slot) begin
                visit_now <= now;
            end
        end

        // NEIGHBOURHOOD OF THE NEW EVENT
        // Bank row pair holds one of the rows y-1, y and y+1, or none. It is
        // read in the word column of x and, next to a word edge, in the other.
        logic [6:0]      row_up;
        logic [6:0]      row_down;
        logic            row_read;
        logic [4:0]      row_address;
        logic            second_column;      // a neighbour lies in the next word column
        logic [3:0]      pair_left;          // address column of the word left of x
        logic [3:0]      pair_right;

        assign row_up = y - 7'd1;
        assign row_down = y + 7'd1;
        assign row_read = (y[1:0] == 2'(pair))
                        | ((row_up[1:0] == 2'(pair)) & (y != 7'd0))
                        | ((row_down[1:0] == 2'(pair)) & (y != 7'd127));
        assign row_address = (row_up[1:0] == 2'(pair)) ? row_up[6:2]
                           : (row_down[1:0] == 2'(pair)) ? row_down[6:2]
                           : y[6:2];
        assign second_column = ((x[1:0] == 2'd0) & (x != 7'd0)) | ((x[1:0] == 2'd3) & (x != 7'd127));
        assign pair_left = x[6:3] - {3'd0, ~x[2]};
        assign pair_right = x[6:3] + {3'd0, x[2]};

        // PORTS
        for (genvar side = 0; side < 2; side++) begin : g_side
            localparam int BANK = 2 * pair + side;

            logic       column_read;
            logic [3:0] column_address;

            assign column_read = (x[2] == 1'(side)) | second_column;
            assign column_address = (x[2] == 1'(side)) ? x[6:3]
                                  : (x[1:0] == 2'd0) ? pair_left
                                  : pair_right;

            ts_port u_port (
                .clk                 (clk),
                .rst_n               (rst_n),
                .sweep_active        (sweep),
                .event_read          (valid & row_read & column_read),
                .event_read_address  ({row_address, column_address}),
                .event_own           (valid & (y[1:0] == 2'(pair)) & (x[2] == 1'(side))),
                .bypass_match        (access_match_own),
                .bypass_refractory   (capture_bypass_refractory),
                .event_time          (timestamp),
                .event_lane          (lane),
                .event_write_address (write_address),
                .window_first        (window_first),
                .window_wraps        (window_wraps),
                .window_empty        (window_empty),
                .refractory_first    (refractory_first),
                .refractory_wraps    (refractory_wraps),
                .refractory_empty    (refractory_empty),
                .scrub_read_request  (scrub_read_request[BANK]),
                .scrub_write_request (scrub_write_request[BANK]),
                .scrub_address       (scrub_address),
                .visit_now           (visit_now),
                .read_word           (bank_word[BANK]),
                .write_enable        (bank_write[BANK]),
                .scrub_slot          (scrub_slot[side]),
                .scrub_read          (scrub_read[BANK]),
                .recent              (bank_recent[BANK]),
                .enable_next         (enable_next[BANK]),
                .read_next           (read_next[BANK]),
                .write_next          (write_next[BANK]),
                .address_next        (address_next[BANK]),
                .data_next           (data_next[BANK]),
                .lane_mask_next      (lane_mask_next[BANK])
            );
        end
    end

    // BANKS
    sram_bank u_bank [BASE+7:BASE] (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .enable_next    (enable_next),
        .read_next      (read_next),
        .write_next     (write_next),
        .address_next   (address_next),
        .data_next      (data_next),
        .lane_mask_next (lane_mask_next),
        .write_enable   (bank_write),
        .read_word      (bank_word)
    );

    // BANK CROSSBAR
    // Each of the three rows takes the window results of the event's word and
    // of the other word from the same bank row, then picks three adjacent
    // cells out of the six that can border the event. Neighbours outside the
    // grid are cleared here.
    logic [2:0][1:0] cross_row;
    logic [2:0][3:0] own_recent;
    logic [2:0][3:0] other_recent;
    logic [2:0][5:0] row_recent;
    logic [2:0]      cross_lane;
    logic [2:0]      cross_middle;
    logic [2:0]      cross_right;
    logic [7:0]      neighbour_recent;
    logic            up_in_grid;
    logic            down_in_grid;
    logic            left_in_grid;
    logic            right_in_grid;
    logic [7:0]      in_grid;
    logic [7:0]      filter_recent;          // no reset, data only

    assign cross_lane = {1'b0, capture_x[1:0]};
    assign cross_middle = cross_lane + 3'd1;
    assign cross_right = cross_lane + 3'd2;

    for (genvar row = 0; row < 3; row++) begin : g_cross
        assign cross_row[row] = capture_y[1:0] + 2'(row) - 2'd1;
        assign own_recent[row] = bank_recent[{cross_row[row], capture_x[2]}];
        assign other_recent[row] = bank_recent[{cross_row[row], ~capture_x[2]}];
        assign row_recent[row] = {other_recent[row][0], own_recent[row], other_recent[row][3]};
    end

    assign neighbour_recent[0] = row_recent[0][cross_lane];
    assign neighbour_recent[1] = row_recent[0][cross_middle];
    assign neighbour_recent[2] = row_recent[0][cross_right];
    assign neighbour_recent[3] = row_recent[1][cross_lane];
    assign neighbour_recent[4] = row_recent[1][cross_right];
    assign neighbour_recent[5] = row_recent[2][cross_lane];
    assign neighbour_recent[6] = row_recent[2][cross_middle];
    assign neighbour_recent[7] = row_recent[2][cross_right];

    assign up_in_grid = capture_y != 7'd0;
    assign down_in_grid = capture_y != 7'd127;
    assign left_in_grid = capture_x != 7'd0;
    assign right_in_grid = capture_x != 7'd127;
    assign in_grid[0] = up_in_grid & left_in_grid;
    assign in_grid[1] = up_in_grid;
    assign in_grid[2] = up_in_grid & right_in_grid;
    assign in_grid[3] = left_in_grid;
    assign in_grid[4] = right_in_grid;
    assign in_grid[5] = down_in_grid & left_in_grid;
    assign in_grid[6] = down_in_grid;
    assign in_grid[7] = down_in_grid & right_in_grid;

    (* keep *)
    always_ff @(posedge clk) begin
        filter_recent <= in_grid & neighbour_recent;
    end

    // ACTIVITY FILTER
    // A neighbour that the bypass replaces is the previous event's cell, which
    // always lies inside the grid.
    logic       last_wrote;
    logic [7:0] young;
    logic [3:0] support;
    logic [7:0] filter_banks;
    logic       wrote;
    logic       pass_next;

    for (genvar neighbour = 0; neighbour < 8; neighbour++) begin : g_neighbour
        assign young[neighbour] = (filter_match[neighbour] & last_wrote) ? filter_bypass_recent : filter_recent[neighbour];
    end

    always_comb begin
        support = 4'd0;
        for (int neighbour = 0; neighbour < 8; neighbour++) begin
            support = support + {3'd0, young[neighbour]};
        end
    end

    // The bank's own write enable register holds the decision during this cycle.
    assign filter_banks = filter_valid ? (8'b0000_0001 << {filter_y[1:0], filter_x[2]}) : 8'd0;
    assign wrote = |(filter_banks & bank_write);
    assign pass_next = filter_valid & wrote & (support >= support_min);

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_wrote <= 1'b0;
        end else if (filter_valid) begin
            last_wrote <= wrote;
        end
    end

    // PASS OUTPUT
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_valid <= 1'b0;
        end else begin
            pass_valid <= pass_next;
        end
    end

    // no reset, qualified by pass_valid
    (* keep *)
    always_ff @(posedge clk) begin
        pass_x <= filter_x;
        pass_y <= filter_y;
    end

endmodule
