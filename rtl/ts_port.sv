// Next access of one bank and the event write decision taken next to it.
module ts_port (
    input  logic        sweep_active,
    input  logic [8:0]  sweep_address,
    input  logic        event_read,
    input  logic [8:0]  event_read_address,
    input  logic        event_own,              // capture cycle of the event's own cell
    input  logic [8:0]  event_write_address,
    input  logic [1:0]  event_lane,
    input  logic [15:0] event_time,
    input  logic [15:0] refractory_first,       // oldest time still refractory
    input  logic        refractory_wraps,
    input  logic        refractory_empty,
    input  logic        bypass_hit,             // previous event wrote this very cell
    input  logic        bypass_refractory,      // and is younger than refractory_us
    input  logic        scrub_read,
    input  logic        scrub_write,            // capture cycle of a scrub read
    input  logic [8:0]  scrub_address,
    input  logic [15:0] scrub_data,
    input  logic [3:0]  scrub_old_cells,
    input  logic [63:0] read_word,
    output logic        enable_next,
    output logic        read_next,
    output logic        write_next,
    output logic [8:0]  address_next,
    output logic [15:0] data_next,
    output logic [3:0]  lane_mask_next
);

    // REFRACTORY TEST OF THE OWN CELL
    // Taken here rather than in the filter, so that the write enable only
    // travels from the capture flops to the port register of the same bank.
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
    assign event_write = event_own & ~own_refractory;

    // NEXT ACCESS
    assign enable_next = sweep_active | event_read | scrub_read | event_own | scrub_write;
    assign read_next = event_read | scrub_read;
    assign write_next = sweep_active | event_write | (scrub_write & (|scrub_old_cells));

    always_comb begin
        if (sweep_active) begin
            address_next = sweep_address;
        end else if (event_own) begin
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
        end else if (event_own) begin
            data_next      = event_time;
            lane_mask_next = 4'b0001 << event_lane;
        end else begin
            data_next      = scrub_data;
            lane_mask_next = scrub_old_cells;
        end
    end

endmodule
