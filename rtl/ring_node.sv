// Register ring node with a ring-domain mirror of the core registers.
module ring_node #(
    parameter logic [4:0] NODE_ADDRESS = 5'd5
) (
    // RING SIDE
    input  logic        clk_ring,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        reg_wr_valid,
    output logic [7:0]  reg_wr_addr,
    output logic [15:0] reg_wr_data,
    output logic [7:0]  reg_rd_addr,
    input  logic [15:0] reg_rd_data
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ  = 2'd2;
    localparam int         MIRROR_SIZE = 24;

    logic        core_alive;
    logic        ring_block;
    logic        ring_open;
    logic        mirror_ready;
    logic        answer_open;

    logic [1:0]  in_op;
    logic        in_done;
    logic [4:0]  in_node;
    logic [7:0]  in_addr;
    logic [15:0] in_value;
    logic        request;
    logic        write_taken;
    logic        read_taken;
    logic        push;
    logic [15:0] read_value;

    logic        queue_ready;
    logic        queue_open;
    logic        queue_clear;
    logic        queue_valid;
    logic [19:0] queue_data;
    logic [3:0]  queue_count;
    logic [159:0] queue_words;

    logic        snapshot_request;
    logic        request_synced;
    logic        snapshot_acknowledge;
    logic [2:0]  snapshot_group;
    logic [3:0]  snapshot_applied;
    logic [63:0] snapshot_data;
    logic        capture;
    logic        taken_pending;
    logic [2:0]  taken_group;
    logic [3:0]  taken_applied;
    logic [63:0] taken_data;

    logic [3:0]  queued_writes;
    logic        queue_wrapped;
    logic [7:0]  queued_slot;
    logic [3:0]  write_protected;
    logic [15:0] mirror [MIRROR_SIZE];

    // Implemented bits of each register
    function automatic logic [15:0] register_mask(input logic [7:0] address);
        case (address)
            8'h00:   register_mask = 16'h0001;
            8'h01:   register_mask = 16'h3FFF;
            8'h02:   register_mask = 16'h3FFF;
            8'h03:   register_mask = 16'h000F;
            8'h04:   register_mask = 16'hFFFF;
            8'h05:   register_mask = 16'hFFFF;
            8'h06:   register_mask = 16'hFFFF;
            8'h07:   register_mask = 16'hFFFF;
            8'h08:   register_mask = 16'hFFFF;
            8'h09:   register_mask = 16'h00FF;
            8'h0A:   register_mask = 16'hFFFF;
            8'h10:   register_mask = 16'h0003;
            8'h11:   register_mask = 16'hFFFF;
            8'h12:   register_mask = 16'hFFFF;
            8'h13:   register_mask = 16'hFFFF;
            8'h14:   register_mask = 16'hFFFF;
            8'h15:   register_mask = 16'hFFFF;
            8'h16:   register_mask = 16'hFFFF;
            default: register_mask = 16'h0000;
        endcase
    endfunction

    // RESET GUARD
    cell_sync2 u_core_alive_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (rst_n),
        .q     (core_alive)
    );

    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_block <= 1'b1;
        end else begin
            ring_block <= !core_alive;
        end
    end

    assign ring_open = core_alive && !ring_block;
    assign answer_open = ring_open && mirror_ready;

    // REQUEST DECODE
    assign in_op = ring_in_data[31:30];
    assign in_done = ring_in_data[29];
    assign in_node = ring_in_data[28:24];
    assign in_addr = ring_in_data[23:16];
    assign in_value = ring_in_data[15:0];

    assign request = ring_in_valid && !in_done && (in_node == NODE_ADDRESS);
    assign write_taken = request && (in_op == OP_WRITE) && answer_open && queue_ready;
    assign read_taken = request && (in_op == OP_READ) && answer_open;
    assign push = write_taken && (in_addr <= 8'h0A);

    assign read_value = (in_addr < 8'(MIRROR_SIZE)) ? mirror[in_addr[4:0]] : 16'd0;

    // FORWARDING
    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge clk_ring) begin
        ring_out_data <= {in_op, in_done || write_taken || read_taken, in_node, in_addr,
                          read_taken ? read_value : in_value};
    end

    // WRITE QUEUE
    async_fifo #(
        .WIDTH      (20),
        .DEPTH_LOG2 (3)
    ) u_queue (
        .wr_clk   (clk_ring),
        .wr_rst_n (ring_rst_n),
        .wr_open  (ring_open),
        .wr_clear (ring_block),
        .scan_en  (scan_en),
        .wr_valid (push),
        .wr_data  ({in_addr[3:0], in_value}),
        .wr_ready (queue_ready),
        .wr_count (queue_count),
        .wr_words (queue_words),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_open  (queue_open),
        .rd_clear (queue_clear),
        .rd_take  (1'b1),
        .rd_valid (queue_valid),
        .rd_data  (queue_data)
    );

    // CORE PORT
    ring_core_port u_core_port (
        .clk                  (clk),
        .rst_n                (rst_n),
        .ring_rst_n           (ring_rst_n),
        .queue_open           (queue_open),
        .queue_clear          (queue_clear),
        .queue_valid          (queue_valid),
        .queue_data           (queue_data),
        .reg_wr_valid         (reg_wr_valid),
        .reg_wr_addr          (reg_wr_addr),
        .reg_wr_data          (reg_wr_data),
        .reg_rd_addr          (reg_rd_addr),
        .reg_rd_data          (reg_rd_data),
        .snapshot_request     (snapshot_request),
        .snapshot_group       (snapshot_group),
        .snapshot_applied     (snapshot_applied),
        .snapshot_data        (snapshot_data),
        .snapshot_acknowledge (snapshot_acknowledge)
    );

    // SNAPSHOT CAPTURE
    cell_sync2 u_request_sync (
        .clk   (clk_ring),
        .rst_n (ring_rst_n),
        .d     (snapshot_request),
        .q     (request_synced)
    );

    assign capture = ring_open && (request_synced != snapshot_acknowledge);

    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            snapshot_acknowledge <= 1'b0;
        end else if (ring_block) begin
            snapshot_acknowledge <= 1'b0;
        end else if (capture) begin
            snapshot_acknowledge <= request_synced;
        end
    end

    // The taken group is read only while taken_pending is set, in the cycle
    // after it was loaded, so it carries no reset.
    always_ff @(posedge clk_ring) begin
        if (capture) begin
            taken_group   <= snapshot_group;
            taken_applied <= snapshot_applied;
            taken_data    <= snapshot_data;
        end
    end

    // A capture is applied one ring cycle later, and only if the core is still
    // seen out of reset then. A request toggle that a core reset forces back
    // to 0 can be captured, but that extra cycle keeps it out of the mirror.
    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            taken_pending <= 1'b0;
        end else begin
            taken_pending <= capture;
        end
    end

    // WRITE PROTECTION
    // A write with a queue index from taken_applied up to queue_count had not
    // reached core_regs when the group was sampled, so its register keeps the
    // mirror value. Past eight such writes the slots no longer tell, and every
    // writable register of the group is kept.
    assign queued_writes = queue_count - taken_applied;
    assign queue_wrapped = (queued_writes > 4'd8);

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        logic [2:0] age;

        assign age = 3'(slot) - taken_applied[2:0];
        assign queued_slot[slot] = ({1'b0, age} < queued_writes);
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [7:0] hits;

        for (genvar slot = 0; slot < 8; slot++) begin : g_hit
            assign hits[slot] = queued_slot[slot] &&
                                (queue_words[20*slot+16 +: 4] == {taken_group[1:0], 2'(lane)});
        end

        assign write_protected[lane] = (taken_group <= 3'd2) && (queue_wrapped || (hits != 8'd0));
    end

    // MIRROR
    for (genvar address = 0; address < MIRROR_SIZE; address++) begin : g_mirror
        localparam logic [7:0]  ADDRESS = 8'(address);
        localparam logic [15:0] MASK = register_mask(ADDRESS);

        logic        written;
        logic        refreshed;
        logic [15:0] value;

        assign written = push && (in_addr == ADDRESS);
        assign refreshed = taken_pending && ring_open && (taken_group == ADDRESS[4:2]) &&
                           !write_protected[address % 4];

        always_ff @(posedge clk_ring or negedge ring_rst_n) begin
            if (!ring_rst_n) begin
                value <= '0;
            end else if (written) begin
                value <= in_value & MASK;
            end else if (refreshed) begin
                value <= taken_data[16*(address%4) +: 16] & MASK;
            end
        end

        assign mirror[address] = value;
    end

    // The mirror answers only after one complete snapshot round since either
    // reset, so that a read never returns a value the core did not hold.
    always_ff @(posedge clk_ring or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            mirror_ready <= 1'b0;
        end else if (ring_block) begin
            mirror_ready <= 1'b0;
        end else if (taken_pending && ring_open && (taken_group == 3'd5)) begin
            mirror_ready <= 1'b1;
        end
    end

endmodule
