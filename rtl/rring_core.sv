// Core side of the register ring crossings on clk_core. Config words from the
// ring are captured once their request is seen synchronized, then decoded into
// the core copy of the register file. Status bytes that changed are sent back to
// the ring one at a time, lowest address first, and all of them again whenever
// the ring node comes out of reset. The reload-done flag drops while the ring
// node is seen in reset and returns when CTRL of its reload arrives.
module rring_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         config_req,
    output logic         config_ack,
    input  logic [5:0]   config_addr,
    input  logic [7:0]   config_data,

    output logic         status_req,
    input  logic         status_ack,
    output logic [2:0]   status_addr,
    output logic [7:0]   status_data,

    output logic         core_ready,
    input  logic         ring_ready,

    input  logic [63:0]  status_regs,

    output logic         cfg_track_en,
    output logic         cfg_loop_en,
    output logic         cfg_report_en,
    output logic [3:0]   cfg_kf,
    output logic [3:0]   cfg_kt,
    output logic [3:0]   cfg_kc,
    output logic [3:0]   cfg_report_interval,
    output logic [23:0]  cfg_freq_init,
    output logic [143:0] cfg_cell_pci,
    output logic [15:0]  cfg_cell_en,
    output logic         cfg_cell_event,
    output logic         cfg_cell_event_hi,
    output logic [3:0]   cfg_cell_event_idx,
    output logic         cfg_reload_done
);

    localparam logic [4:0] READY_WAIT = 5'd16;

    // config capture
    logic       config_req_sync;
    logic       config_capture;
    logic       config_held_valid;
    logic [5:0] config_held_addr;
    logic [7:0] config_held_data;

    wrap_sync u_config_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_req),
        .q     (config_req_sync)
    );

    assign config_capture = config_req_sync && !config_ack;

    // A word that arrives before core_ready is acknowledged but not applied,
    // because the full resync that follows core_ready carries it again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
            config_held_valid <= 1'b0;
        end else begin
            config_ack <= config_req_sync;
            config_held_valid <= config_capture && core_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (config_capture) begin
            config_held_addr <= config_addr;
            config_held_data <= config_data;
        end
    end

    // core register copy
    logic       held_cell;
    logic [3:0] held_cell_idx;

    assign held_cell = !config_held_addr[5];
    assign held_cell_idx = config_held_addr[4:1];

    // The copy changes only with a config word, so its 203 registers take a
    // clock gate of their own. Synthesis gates none of them by itself, and
    // clocked every cycle they draw about 1 mW on the workload.
    logic config_clk;

    wrap_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_held_valid),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_cell_pci <= '0;
            cfg_cell_en <= '0;
            cfg_kf <= 4'd6;
            cfg_kt <= 4'd6;
            cfg_kc <= 4'd12;
            cfg_report_interval <= 4'd1;
            cfg_freq_init <= 24'd0;
            cfg_track_en <= 1'b0;
            cfg_loop_en <= 1'b0;
            cfg_report_en <= 1'b0;
        end else begin
            for (int k = 0; k < 16; k++) begin
                if (held_cell && held_cell_idx == 4'(k)) begin
                    if (config_held_addr[0]) begin
                        cfg_cell_pci[9 * k + 8] <= config_held_data[0];
                        cfg_cell_en[k] <= config_held_data[7];
                    end else begin
                        cfg_cell_pci[9 * k +: 8] <= config_held_data;
                    end
                end
            end
            case (config_held_addr)
                6'h20: begin
                    cfg_kf <= config_held_data[3:0];
                    cfg_kt <= config_held_data[7:4];
                end
                6'h21: cfg_kc <= config_held_data[3:0];
                6'h22: cfg_report_interval <= config_held_data[3:0];
                6'h23: cfg_freq_init[7:0] <= config_held_data;
                6'h24: cfg_freq_init[15:8] <= config_held_data;
                6'h25: cfg_freq_init[23:16] <= config_held_data;
                6'h26: begin
                    cfg_track_en <= config_held_data[0];
                    cfg_loop_en <= config_held_data[1];
                    cfg_report_en <= config_held_data[2];
                end
                default: ;
            endcase
        end
    end

    // reload done
    // A word of the old file can still arrive just after a ring reset, so the
    // clear wins for as long as the synchronized ring_ready is low.
    logic ring_ready_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_reload_done <= 1'b0;
        end else if (!ring_ready_sync) begin
            cfg_reload_done <= 1'b0;
        end else if (config_held_valid && config_held_addr == 6'h26) begin
            cfg_reload_done <= 1'b1;
        end
    end

    // cell event, in the cycle the copy holds the new value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_cell_event <= 1'b0;
            cfg_cell_event_hi <= 1'b0;
            cfg_cell_event_idx <= 4'd0;
        end else begin
            cfg_cell_event <= config_held_valid && held_cell;
            if (config_held_valid && held_cell) begin
                cfg_cell_event_hi <= config_held_addr[0];
                cfg_cell_event_idx <= held_cell_idx;
            end
        end
    end

    // ready after reset
    logic       status_ack_sync;
    logic       ring_ready_seen;
    logic [4:0] ready_count;

    wrap_sync u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    wrap_sync u_ring_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_ready),
        .q     (ring_ready_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 5'd0;
            core_ready <= 1'b0;
            ring_ready_seen <= 1'b0;
        end else begin
            ring_ready_seen <= ring_ready_sync;
            if (ready_count != READY_WAIT) begin
                ready_count <= ready_count + 5'd1;
            end
            if (ready_count == READY_WAIT && !status_ack_sync && !config_req_sync && !config_ack) begin
                core_ready <= 1'b1;
            end
        end
    end

    // changed status bytes
    logic [7:0] status_now [8];
    logic [7:0] status_sent [8];
    logic [7:0] status_force;
    logic [7:0] status_dirty;
    logic [2:0] send_index;
    logic       send_load;
    logic       send_pending;

    // A byte loads only when it differs, which gates its clock while it is steady
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int a = 0; a < 8; a++) begin
                status_now[a] <= 8'd0;
            end
        end else begin
            for (int a = 0; a < 8; a++) begin
                if (status_regs[8 * a +: 8] != status_now[a]) begin
                    status_now[a] <= status_regs[8 * a +: 8];
                end
            end
        end
    end

    always_comb begin
        for (int a = 0; a < 8; a++) begin
            status_dirty[a] = status_force[a] || status_now[a] != status_sent[a];
        end
    end

    always_comb begin
        send_index = 3'd0;
        for (int a = 7; a >= 0; a--) begin
            if (status_dirty[a]) begin
                send_index = 3'(a);
            end
        end
    end

    assign send_load = !status_req && !send_pending && !status_ack_sync && core_ready && ring_ready_seen
                       && status_dirty != 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_force <= 8'hFF;
            for (int a = 0; a < 8; a++) begin
                status_sent[a] <= 8'd0;
            end
        end else begin
            if (ring_ready_sync && !ring_ready_seen) begin
                status_force <= 8'hFF;
            end else if (send_load) begin
                status_force[send_index] <= 1'b0;
            end
            if (send_load) begin
                status_sent[send_index] <= status_now[send_index];
            end
        end
    end

    // status request
    always_ff @(posedge clk) begin
        if (send_load) begin
            status_addr <= send_index;
            status_data <= status_now[send_index];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_pending <= 1'b0;
            status_req <= 1'b0;
        end else begin
            send_pending <= send_load;
            if (send_pending) begin
                status_req <= 1'b1;
            end else if (status_ack_sync) begin
                status_req <= 1'b0;
            end
        end
    end

endmodule
