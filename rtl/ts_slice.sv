// One polarity of the time surface: eight banks, crossbar, bypass, filter and scrub.
// Its registers carry (* keep *): flat synthesis would otherwise merge the two
// slices' equal pipeline registers into one copy that drives both channels.
module ts_slice #(
    parameter int BASE = 0                   // instance index of the first bank
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        read_phase,
    input  logic        sweep_active,
    input  logic [8:0]  sweep_address,
    input  logic        event_valid,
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

    // NEIGHBOURHOOD OF THE NEW EVENT
    logic [1:0]       lane;
    logic [4:0]       column;
    logic [3:0]       pair_left;            // address column of the word left of x
    logic [3:0]       pair_right;
    logic [6:0]       row_up;
    logic [6:0]       row_down;
    logic             left_edge;
    logic             right_edge;
    logic             top_edge;
    logic             bottom_edge;
    logic             second_column;        // a neighbour lies in the next word column
    logic [3:0]       row_read;
    logic [3:0][4:0]  row_address;
    logic [1:0]       column_read;
    logic [1:0][3:0]  column_address;
    logic [7:0]       read_banks;
    logic [7:0][8:0]  read_address;

    assign lane = event_x[1:0];
    assign column = event_x[6:2];
    assign pair_left = event_x[6:3] - {3'd0, ~event_x[2]};
    assign pair_right = event_x[6:3] + {3'd0, event_x[2]};
    assign row_up = event_y - 7'd1;
    assign row_down = event_y + 7'd1;
    assign left_edge = event_x == 7'd0;
    assign right_edge = event_x == 7'd127;
    assign top_edge = event_y == 7'd0;
    assign bottom_edge = event_y == 7'd127;
    assign second_column = ((lane == 2'd0) & ~left_edge) | ((lane == 2'd3) & ~right_edge);

    for (genvar row = 0; row < 4; row++) begin : g_row
        assign row_read[row] = (event_y[1:0] == 2'(row))
                             | ((row_up[1:0] == 2'(row)) & ~top_edge)
                             | ((row_down[1:0] == 2'(row)) & ~bottom_edge);
        assign row_address[row] = (row_up[1:0] == 2'(row)) ? row_up[6:2]
                                : (row_down[1:0] == 2'(row)) ? row_down[6:2]
                                : event_y[6:2];
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
        assign column_read[side] = (column[0] == 1'(side)) | second_column;
        assign column_address[side] = (column[0] == 1'(side)) ? column[4:1]
                                    : (lane == 2'd0) ? pair_left
                                    : pair_right;
    end

    for (genvar bank = 0; bank < 8; bank++) begin : g_read
        assign read_banks[bank] = event_valid & row_read[bank / 2] & column_read[bank % 2];
        assign read_address[bank] = {row_address[bank / 2], column_address[bank % 2]};
    end

    // EVENT PIPELINE
    // read: port holds the read, access: bank reads, capture: data in the
    // capture flops, filter: cells at the filter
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

    logic [7:0] access_banks;
    logic [7:0] capture_banks;
    logic [7:0] filter_banks;

    assign access_banks = access_valid ? (8'b0000_0001 << {access_y[1:0], access_x[2]}) : 8'd0;
    assign capture_banks = capture_valid ? (8'b0000_0001 << {capture_y[1:0], capture_x[2]}) : 8'd0;
    assign filter_banks = filter_valid ? (8'b0000_0001 << {filter_y[1:0], filter_x[2]}) : 8'd0;

    // WINDOW BOUNDS
    // A cell is younger than a limit when it lies between (time - limit + 1)
    // and time, modulo 2^16. The lower end is prepared a stage ahead of use.
    logic [16:0] refractory_bound;
    logic        refractory_empty;
    logic [15:0] capture_refractory_first;   // no reset, used only with capture_valid
    logic        capture_refractory_wraps;
    logic        capture_refractory_empty;
    logic [16:0] window_bound;
    logic [15:0] filter_window_first;        // no reset, used only with filter_valid
    logic        filter_window_wraps;
    logic        filter_window_empty;

    assign refractory_bound = {1'b0, access_time} + 17'd1 - {3'd0, refractory_us};
    assign refractory_empty = refractory_us == 14'd0;
    assign window_bound = {1'b0, capture_time} + 17'd1 - {3'd0, window_us};

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_refractory_wraps <= 1'b0;
            capture_refractory_empty <= 1'b0;
            filter_window_wraps      <= 1'b0;
            filter_window_empty      <= 1'b0;
        end else begin
            capture_refractory_wraps <= refractory_bound[16];
            capture_refractory_empty <= refractory_empty;
            filter_window_wraps      <= window_bound[16];
            filter_window_empty      <= window_us == 14'd0;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        capture_refractory_first <= refractory_bound[15:0];
        filter_window_first      <= window_bound[15:0];
    end

    // BYPASS MATCH
    // The event in the filter stage is the previous event of this slice, and
    // its write lands one cycle after the access stage reads the banks.
    // Neighbours are numbered row by row, skipping the centre:
    // 0 1 2 above, 3 left, 4 right, 5 6 7 below.
    logic [7:0]  delta_x;
    logic [7:0]  delta_y;
    logic [2:0]  match_column;               // previous cell at x-1, x, x+1
    logic [2:0]  match_row;                  // previous cell at y-1, y, y+1
    logic [7:0]  access_match;
    logic        access_match_own;
    logic        bypass_refractory;
    logic        capture_match_own;
    logic        capture_bypass_refractory;
    logic [7:0]  capture_match;
    logic [7:0]  filter_match;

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
        .first  (refractory_bound[15:0]),
        .last   (access_time),
        .wraps  (refractory_bound[16]),
        .empty  (refractory_empty),
        .recent (bypass_refractory)
    );

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_match_own         <= 1'b0;
            capture_bypass_refractory <= 1'b0;
            capture_match             <= 8'd0;
            filter_match              <= 8'd0;
        end else begin
            capture_match_own         <= access_match_own;
            capture_bypass_refractory <= bypass_refractory;
            capture_match             <= access_match;
            filter_match              <= capture_match;
        end
    end

    logic        last_wrote;
    logic [15:0] last_time;                  // no reset, used only with last_wrote

    // SCRUB
    // The scrub judges the cells of its word here, at the centre, because a
    // copy of that logic at every bank would cost far more.
    logic [7:0][63:0] bank_word;
    logic [7:0]       scrub_read;
    logic [7:0]       scrub_write;
    logic [8:0]       scrub_address;
    logic [15:0]      scrub_data;
    logic [3:0]       scrub_old_cells;

    ts_scrub u_scrub (
        .clk               (clk),
        .rst_n             (rst_n),
        .sweep_active      (sweep_active),
        .read_phase        (read_phase),
        .scrub_interval    (scrub_interval),
        .now               (now),
        .event_read_banks  (read_banks),
        .event_write_banks (access_banks),
        .bank_word         (bank_word),
        .read_grant        (scrub_read),
        .write_slot        (scrub_write),
        .address           (scrub_address),
        .write_data        (scrub_data),
        .old_cells         (scrub_old_cells)
    );

    // BANKS
    logic [7:0]       enable_next;
    logic [7:0]       read_next;
    logic [7:0]       write_next;
    logic [7:0][8:0]  address_next;
    logic [7:0][15:0] data_next;
    logic [7:0][3:0]  lane_mask_next;
    logic [7:0]       bank_write;

    ts_port u_port [BASE+7:BASE] (
        .sweep_active        (sweep_active),
        .sweep_address       (sweep_address),
        .event_read          (read_banks),
        .event_read_address  (read_address),
        .event_own           (capture_banks),
        .event_write_address ({capture_y[6:2], capture_x[6:3]}),
        .event_lane          (capture_x[1:0]),
        .event_time          (capture_time),
        .refractory_first    (capture_refractory_first),
        .refractory_wraps    (capture_refractory_wraps),
        .refractory_empty    (capture_refractory_empty),
        .bypass_hit          (capture_match_own & last_wrote),
        .bypass_refractory   (capture_bypass_refractory),
        .scrub_read          (scrub_read),
        .scrub_write         (scrub_write),
        .scrub_address       (scrub_address),
        .scrub_data          (scrub_data),
        .scrub_old_cells     (scrub_old_cells),
        .read_word           (bank_word),
        .enable_next         (enable_next),
        .read_next           (read_next),
        .write_next          (write_next),
        .address_next        (address_next),
        .data_next           (data_next),
        .lane_mask_next      (lane_mask_next)
    );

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
    // Each of the three rows takes the word of the event's column and the
    // word of the other column from the same bank row, then picks three
    // adjacent cells out of the six that can border the event.
    logic [2:0][1:0]  cross_row;
    logic [2:0][63:0] own_word;
    logic [2:0][63:0] other_word;
    logic [2:0][95:0] row_cells;
    logic [2:0]       cross_lane;
    logic [2:0]       cross_middle;
    logic [2:0]       cross_right;
    logic [7:0][15:0] neighbour_cell;

    assign cross_lane = {1'b0, capture_x[1:0]};
    assign cross_middle = cross_lane + 3'd1;
    assign cross_right = cross_lane + 3'd2;

    for (genvar row = 0; row < 3; row++) begin : g_cross
        assign cross_row[row] = capture_y[1:0] + 2'(row) - 2'd1;
        assign own_word[row] = bank_word[{cross_row[row], capture_x[2]}];
        assign other_word[row] = bank_word[{cross_row[row], ~capture_x[2]}];
        assign row_cells[row] = {other_word[row][15:0], own_word[row], other_word[row][63:48]};
    end

    assign neighbour_cell[0] = row_cells[0][16*cross_lane +: 16];
    assign neighbour_cell[1] = row_cells[0][16*cross_middle +: 16];
    assign neighbour_cell[2] = row_cells[0][16*cross_right +: 16];
    assign neighbour_cell[3] = row_cells[1][16*cross_lane +: 16];
    assign neighbour_cell[4] = row_cells[1][16*cross_right +: 16];
    assign neighbour_cell[5] = row_cells[2][16*cross_lane +: 16];
    assign neighbour_cell[6] = row_cells[2][16*cross_middle +: 16];
    assign neighbour_cell[7] = row_cells[2][16*cross_right +: 16];

    logic [7:0][15:0] filter_cell;           // no reset, data only

    (* keep *)
    always_ff @(posedge clk) begin
        filter_cell <= neighbour_cell;
    end

    // ACTIVITY FILTER
    logic        up_in_grid;
    logic        down_in_grid;
    logic        left_in_grid;
    logic        right_in_grid;
    logic [7:0]  in_grid;
    logic [7:0]  neighbour_recent;
    logic [7:0]  young;
    logic        last_young;
    logic [3:0]  support;
    logic        wrote;
    logic        pass_next;

    assign up_in_grid = filter_y != 7'd0;
    assign down_in_grid = filter_y != 7'd127;
    assign left_in_grid = filter_x != 7'd0;
    assign right_in_grid = filter_x != 7'd127;
    assign in_grid[0] = up_in_grid & left_in_grid;
    assign in_grid[1] = up_in_grid;
    assign in_grid[2] = up_in_grid & right_in_grid;
    assign in_grid[3] = left_in_grid;
    assign in_grid[4] = right_in_grid;
    assign in_grid[5] = down_in_grid & left_in_grid;
    assign in_grid[6] = down_in_grid;
    assign in_grid[7] = down_in_grid & right_in_grid;

    ts_recent u_last_recent (
        .stamp  (last_time),
        .first  (filter_window_first),
        .last   (filter_time),
        .wraps  (filter_window_wraps),
        .empty  (filter_window_empty),
        .recent (last_young)
    );

    for (genvar neighbour = 0; neighbour < 8; neighbour++) begin : g_neighbour
        ts_recent u_recent (
            .stamp  (filter_cell[neighbour]),
            .first  (filter_window_first),
            .last   (filter_time),
            .wraps  (filter_window_wraps),
            .empty  (filter_window_empty),
            .recent (neighbour_recent[neighbour])
        );

        assign young[neighbour] = (filter_match[neighbour] & last_wrote) ? last_young : neighbour_recent[neighbour];
    end

    always_comb begin
        support = 4'd0;
        for (int neighbour = 0; neighbour < 8; neighbour++) begin
            support = support + {3'd0, in_grid[neighbour] & young[neighbour]};
        end
    end

    // The bank's own write enable register holds the decision during this cycle.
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

    (* keep *)
    always_ff @(posedge clk) begin
        if (filter_valid) begin
            last_time <= filter_time;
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
