// Core side of the ring node, which applies queued writes and sends the snapshot.
module ring_core_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,          // ring domain's synchronized reset

    // WRITE QUEUE
    output logic        queue_open,
    output logic        queue_clear,
    input  logic        queue_valid,
    input  logic [19:0] queue_data,          // address[3:0], data[15:0]

    // CORE REGISTERS
    output logic        reg_wr_valid,
    output logic [7:0]  reg_wr_addr,
    output logic [15:0] reg_wr_data,
    output logic [7:0]  reg_rd_addr,
    input  logic [15:0] reg_rd_data,

    // SNAPSHOT HANDSHAKE
    output logic        snapshot_request,    // toggles once per group
    output logic [2:0]  snapshot_group,      // address[4:2] of the four registers
    output logic [3:0]  snapshot_applied,    // writes applied before the first sample
    output logic [63:0] snapshot_data,
    input  logic        snapshot_acknowledge
);

    logic       ring_alive;
    logic       core_block;
    logic       acknowledge_synced;
    logic       collect;
    logic [2:0] group;
    logic [1:0] lane;
    logic [3:0] applied_count;

    // RESET GUARD
    cell_sync2 u_ring_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_rst_n),
        .q     (ring_alive)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_block <= 1'b1;
        end else begin
            core_block <= !ring_alive;
        end
    end

    assign queue_open = ring_alive && !core_block;
    assign queue_clear = core_block;

    // WRITE APPLICATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_wr_valid <= 1'b0;
        end else begin
            reg_wr_valid <= queue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_valid) begin
            reg_wr_addr <= {4'd0, queue_data[19:16]};
            reg_wr_data <= queue_data[15:0];
        end
    end

    // writes taken by core_regs, modulo 16
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_count <= '0;
        end else if (core_block) begin
            applied_count <= '0;
        end else if (reg_wr_valid) begin
            applied_count <= applied_count + 4'd1;
        end
    end

    // SNAPSHOT SAMPLING
    cell_sync2 u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snapshot_acknowledge),
        .q     (acknowledge_synced)
    );

    assign collect = queue_open && (snapshot_request == acknowledge_synced);
    assign reg_rd_addr = {3'd0, group, lane};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= '0;
        end else if (core_block) begin
            lane <= '0;
        end else if (collect) begin
            lane <= lane + 2'd1;
        end
    end

    // The ring side applies the held snapshot only after the request toggles,
    // which follows its last write, so the snapshot carries no reset.
    for (genvar slot = 0; slot < 4; slot++) begin : g_snapshot
        always_ff @(posedge clk) begin
            if (collect && (lane == 2'(slot))) begin
                snapshot_data[16*slot +: 16] <= reg_rd_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (collect && (lane == 2'd0)) begin
            snapshot_applied <= applied_count;
        end
    end

    always_ff @(posedge clk) begin
        if (collect && (lane == 2'd3)) begin
            snapshot_group <= group;
        end
    end

    // SNAPSHOT SEND
    // Groups 3, 6 and 7 hold no register and are skipped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_request <= 1'b0;
            group            <= '0;
        end else if (core_block) begin
            snapshot_request <= 1'b0;
            group            <= '0;
        end else if (collect && (lane == 2'd3)) begin
            snapshot_request <= !snapshot_request;
            case (group)
                3'd2:    group <= 3'd4;
                3'd5:    group <= 3'd0;
                default: group <= group + 3'd1;
            endcase
        end
    end

endmodule
