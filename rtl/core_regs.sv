// Configuration registers and event counters in the core domain.
module core_regs (
    input  logic        clk,
    input  logic        rst_n,

    // REGISTER ACCESS
    input  logic        reg_wr_valid,
    input  logic [7:0]  reg_wr_addr,
    input  logic [15:0] reg_wr_data,
    input  logic [7:0]  reg_rd_addr,
    output logic [15:0] reg_rd_data,

    // COUNTER PULSES AND STATUS
    input  logic        event_taken,
    input  logic        pass_taken,
    input  logic        cand_pushed,
    input  logic        cand_dropped,
    input  logic        reject_done,
    input  logic        update_done,
    input  logic        sweep_done,
    input  logic        engine_enabled,

    // CONFIGURATION
    output logic        enable,
    output logic [13:0] window_us,
    output logic [13:0] refractory_us,
    output logic [3:0]  support_min,
    output logic [15:0] annulus,
    output logic [15:0] residual_max,
    output logic [15:0] init_d,
    output logic [15:0] init_e,
    output logic [15:0] init_f,
    output logic [7:0]  cycles_per_us,
    output logic [15:0] scrub_interval
);

    logic [15:0] event_count;
    logic [15:0] pass_count;
    logic [15:0] candidate_count;
    logic [15:0] drop_count;
    logic [15:0] reject_count;
    logic [15:0] update_count;

    // CONFIGURATION WRITES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable         <= 1'b0;
            window_us      <= 14'd2000;
            refractory_us  <= 14'd100;
            support_min    <= 4'd2;
            annulus        <= 16'd1024;
            residual_max   <= 16'd8192;
            init_d         <= 16'h0000;
            init_e         <= 16'h0000;
            init_f         <= 16'hFF80;
            cycles_per_us  <= 8'd120;
            scrub_interval <= 16'd480;
        end else if (reg_wr_valid) begin
            case (reg_wr_addr)
                8'h00:   enable         <= reg_wr_data[0];
                8'h01:   window_us      <= reg_wr_data[13:0];
                8'h02:   refractory_us  <= reg_wr_data[13:0];
                8'h03:   support_min    <= reg_wr_data[3:0];
                8'h04:   annulus        <= reg_wr_data;
                8'h05:   residual_max   <= reg_wr_data;
                8'h06:   init_d         <= reg_wr_data;
                8'h07:   init_e         <= reg_wr_data;
                8'h08:   init_f         <= reg_wr_data;
                8'h09:   cycles_per_us  <= reg_wr_data[7:0];
                8'h0A:   scrub_interval <= reg_wr_data;
                default: ;
            endcase
        end
    end

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_count <= '0;
        end else if (event_taken) begin
            event_count <= event_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= '0;
        end else if (pass_taken) begin
            pass_count <= pass_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_count <= '0;
        end else if (cand_pushed) begin
            candidate_count <= candidate_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (cand_dropped) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_count <= '0;
        end else if (reject_done) begin
            reject_count <= reject_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_count <= '0;
        end else if (update_done) begin
            update_count <= update_count + 16'd1;
        end
    end

    // READ
    always_comb begin
        case (reg_rd_addr)
            8'h00:   reg_rd_data = {15'd0, enable};
            8'h01:   reg_rd_data = {2'd0, window_us};
            8'h02:   reg_rd_data = {2'd0, refractory_us};
            8'h03:   reg_rd_data = {12'd0, support_min};
            8'h04:   reg_rd_data = annulus;
            8'h05:   reg_rd_data = residual_max;
            8'h06:   reg_rd_data = init_d;
            8'h07:   reg_rd_data = init_e;
            8'h08:   reg_rd_data = init_f;
            8'h09:   reg_rd_data = {8'd0, cycles_per_us};
            8'h0A:   reg_rd_data = scrub_interval;
            8'h10:   reg_rd_data = {14'd0, engine_enabled, sweep_done};
            8'h11:   reg_rd_data = event_count;
            8'h12:   reg_rd_data = pass_count;
            8'h13:   reg_rd_data = candidate_count;
            8'h14:   reg_rd_data = drop_count;
            8'h15:   reg_rd_data = reject_count;
            8'h16:   reg_rd_data = update_count;
            default: reg_rd_data = 16'd0;
        endcase
    end

endmodule
