// Next access of one bank, decided next to its port registers.
module ts_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sweep_active,
    input  logic        event_read,             // read by the event in the input register
    input  logic [8:0]  event_read_address,
    input  logic        event_own,              // own bank of the event in the input register
    input  logic        bypass_match,           // the access stage's event has the filter stage's cell
    input  logic        bypass_refractory,      // a cycle later, whether that write is still refractory
    input  logic [15:0] event_time,             // capture stage, the bank pair's copies
    input  logic [1:0]  event_lane,
    input  logic [8:0]  event_write_address,
    input  logic [15:0] window_first,           // oldest time still inside the window
    input  logic        window_wraps,
    input  logic        window_empty,
    input  logic [15:0] refractory_first,
    input  logic        refractory_wraps,
    input  logic        refractory_empty,
    input  logic        scrub_read_request,
    input  logic        scrub_write_request,
    input  logic [8:0]  scrub_address,          // also the clear sweep's address
    input  logic [15:0] visit_now,
    input  logic [63:0] read_word,
    input  logic        write_enable,           // the bank's own write enable register
    output logic        scrub_slot,             // the visit may read this bank in this cycle
    output logic        scrub_read,
    output logic [3:0]  recent,                 // cells of the captured word inside the window
    output logic        enable_next,
    output logic        read_next,
    output logic        write_next,
    output logic [8:0]  address_next,
    output logic [15:0] data_next,
    output logic [3:0]  lane_mask_next
);

    // REQUESTS
    // The event's own bank and the scrub's slots are registered here, so that
    // the enables below are formed from local flops and the capture flops.
    logic own_read;                             // own bank of the event in the read stage
    logic own_access;
    logic own_capture;
    logic scrub_read_slot;
    logic scrub_write_slot;
    logic bypass_hit;                           // no reset, used only with own_capture

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_read         <= 1'b0;
            own_access       <= 1'b0;
            own_capture      <= 1'b0;
            scrub_read_slot  <= 1'b0;
            scrub_write_slot <= 1'b0;
        end else begin
            own_read         <= event_own;
            own_access       <= own_read;
            own_capture      <= own_access;
            scrub_read_slot  <= scrub_read_request;
            scrub_write_slot <= scrub_write_request;
        end
    end

    // The event in the filter stage has its write enable in this bank's
    // register while the next event is in the access stage. When both events
    // have the same cell, that write has not landed before the next read.
    always_ff @(posedge clk) begin
        bypass_hit <= bypass_match & write_enable;
    end

    // SCRUB READ SLOT
    // A slot is taken only when the bank is neither read by the event of that
    // slot nor written by the event read two cycles earlier, so no event write
    // can land between the scrub read and the scrub write three cycles later.
    assign scrub_slot = scrub_read_slot;
    assign scrub_read = scrub_read_slot & ~event_read & ~own_access;

    // REFRACTORY TEST OF THE OWN CELL
    logic [15:0] own_cell;
    logic        own_recent;
    logic        own_refractory;
    logic        event_write;

    assign own_cell = read_word[16*event_lane +: 16];

    ts_recent u_refractory (
        .stamp  (own_cell),
        .first  (refractory_first),
        .last   (event_time),
        .wraps  (refractory_wraps),
        .empty  (refractory_empty),
        .recent (own_recent)
    );

    assign own_refractory = bypass_hit ? bypass_refractory : own_recent;
    assign event_write = own_capture & ~own_refractory;

    // WINDOW TEST OF THE NEIGHBOURS
    // Every cell of the word is tested, and the filter picks the neighbours'
    // results, so only four bits per bank cross the channel.
    for (genvar lane = 0; lane < 4; lane++) begin : g_window
        ts_recent u_window (
            .stamp  (read_word[16*lane +: 16]),
            .first  (window_first),
            .last   (event_time),
            .wraps  (window_wraps),
            .empty  (window_empty),
            .recent (recent[lane])
        );
    end

    // OLD CELLS OF A SCRUB VISIT
    // A cell is old at an age of 18,432 us (2^14 plus the largest lag of an
    // event behind now) and is rewritten to exactly that age, which no event
    // within the lag reads as younger than 2^14.
    logic [3:0]       old_cells;
    logic [3:0][15:0] age;
    logic [15:0]      scrub_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_age
        assign age[lane] = visit_now - read_word[16*lane +: 16];
        assign old_cells[lane] = age[lane] >= 16'h4800;
    end

    assign scrub_data = visit_now - 16'h4800;

    // NEXT ACCESS
    assign enable_next = sweep_active | event_read | scrub_read | own_capture | scrub_write_slot;
    assign read_next = event_read | scrub_read;
    assign write_next = sweep_active | event_write | (scrub_write_slot & (|old_cells));

    // No event is taken during the clear sweep, which writes at the scrub's
    // address.
    always_comb begin
        if (own_capture) begin
            address_next = event_write_address;
        end else if (event_read) begin
            address_next = event_read_address;
        end else begin
            address_next = scrub_address;
        end
    end

    always_comb begin
        if (sweep_active) begin
            data_next      = 16'd0;
            lane_mask_next = 4'b1111;
        end else if (own_capture) begin
            data_next      = event_time;
            lane_mask_next = 4'b0001 << event_lane;
        end else begin
            data_next      = scrub_data;
            lane_mask_next = old_cells;
        end
    end

endmodule
