// Register ring node on clk_ring, with the register file and the ring side of
// both crossings. Ring bytes pass through the port register, two middle stages
// and the output register, so every byte leaves exactly four cycles after it
// arrived, and a frame for this node is marked done, answered or stored on its
// way through. Written registers are sent to the core one at a time, lowest
// dirty address first, and status registers come back the other way. After a
// ring reset the reset values of all registers go first and writes wait behind
// them, so the core takes the reset state before any write that follows.
module rring_node (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] ring_in_data,
    input  logic       ring_in_valid,
    output logic [7:0] ring_out_data,
    output logic       ring_out_valid,

    output logic       config_req,
    input  logic       config_ack,
    output logic [5:0] config_addr,
    output logic [7:0] config_data,

    input  logic       status_req,
    output logic       status_ack,
    input  logic [2:0] status_addr,
    input  logic [7:0] status_data,

    input  logic       core_ready,
    output logic       ring_ready
);

    localparam logic [5:0] NODE_ID = 6'h05;
    localparam logic [7:0] CHIP_ID = 8'h4D;
    localparam int NUM_CONFIG = 39;
    localparam logic [7:0] LAST_CONFIG = 8'h26;
    localparam logic [2:0] READY_WAIT = 3'd4;

    // port register
    logic [7:0] in_data;
    logic       in_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data <= 8'd0;
            in_valid <= 1'b0;
        end else begin
            in_data <= ring_in_data;
            in_valid <= ring_in_valid;
        end
    end

    // byte position within a run of valid bytes
    logic [1:0] in_position;
    logic [7:0] mid_data;
    logic       mid_valid;
    logic [1:0] mid_position;

    always_comb begin
        in_position = 2'd0;
        if (mid_valid && mid_position != 2'd2) begin
            in_position = mid_position + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_data <= 8'd0;
            mid_valid <= 1'b0;
            mid_position <= 2'd0;
        end else begin
            mid_data <= in_data;
            mid_valid <= in_valid;
            mid_position <= in_position;
        end
    end

    // second middle stage, where the decode looks at a whole frame
    logic [7:0] late_data;
    logic       late_valid;
    logic [1:0] late_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_data <= 8'd0;
            late_valid <= 1'b0;
            late_position <= 2'd0;
        end else begin
            late_data <= mid_data;
            late_valid <= mid_valid;
            late_position <= mid_position;
        end
    end

    // frame decode
    // When the first byte reaches the second middle stage the third one is in
    // the port register, so a complete frame is known before anything leaves.
    logic       frame_hit;
    logic       hit_second;
    logic       hit_third;
    logic       frame_write;
    logic [7:0] frame_addr;
    logic       write_strobe;

    assign frame_hit = late_valid && late_position == 2'd0 && !late_data[6] && late_data[5:0] == NODE_ID
                       && mid_valid && in_valid;
    assign write_strobe = hit_third && frame_write && frame_addr <= LAST_CONFIG;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_second <= 1'b0;
            hit_third <= 1'b0;
            frame_write <= 1'b0;
            frame_addr <= 8'd0;
        end else begin
            hit_second <= frame_hit;
            hit_third <= hit_second;
            if (frame_hit) begin
                frame_write <= late_data[7];
            end
            if (hit_second) begin
                frame_addr <= late_data;
            end
        end
    end

    // register file
    logic [7:0]  pci_low [16];
    logic [15:0] pci_high;
    logic [15:0] cell_enable;
    logic [3:0]  kf;
    logic [3:0]  kt;
    logic [3:0]  kc;
    logic [3:0]  report_interval;
    logic [23:0] freq_init;
    logic        track_en;
    logic        loop_en;
    logic        report_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                pci_low[k] <= 8'd0;
            end
            pci_high <= 16'd0;
            cell_enable <= 16'd0;
            kf <= 4'd6;
            kt <= 4'd6;
            kc <= 4'd12;
            report_interval <= 4'd1;
            freq_init <= 24'd0;
            track_en <= 1'b0;
            loop_en <= 1'b0;
            report_en <= 1'b0;
        end else if (write_strobe) begin
            for (int k = 0; k < 16; k++) begin
                if (frame_addr == 8'(2 * k)) begin
                    pci_low[k] <= late_data;
                end
                if (frame_addr == 8'(2 * k + 1)) begin
                    pci_high[k] <= late_data[0];
                    cell_enable[k] <= late_data[7];
                end
            end
            case (frame_addr)
                8'h20: begin
                    kf <= late_data[3:0];
                    kt <= late_data[7:4];
                end
                8'h21: kc <= late_data[3:0];
                8'h22: report_interval <= late_data[3:0];
                8'h23: freq_init[7:0] <= late_data;
                8'h24: freq_init[15:8] <= late_data;
                8'h25: freq_init[23:16] <= late_data;
                8'h26: begin
                    track_en <= late_data[0];
                    loop_en <= late_data[1];
                    report_en <= late_data[2];
                end
                default: ;
            endcase
        end
    end

    // The table is padded to 64 entries so that no index can run past its end.
    logic [7:0] config_word [64];

    always_comb begin
        for (int a = 0; a < 64; a++) begin
            config_word[a] = 8'd0;
        end
        for (int k = 0; k < 16; k++) begin
            config_word[2 * k] = pci_low[k];
            config_word[2 * k + 1] = {cell_enable[k], 6'd0, pci_high[k]};
        end
        config_word[32] = {kt, kf};
        config_word[33] = {4'd0, kc};
        config_word[34] = {4'd0, report_interval};
        config_word[35] = freq_init[7:0];
        config_word[36] = freq_init[15:8];
        config_word[37] = freq_init[23:16];
        config_word[38] = {5'd0, report_en, loop_en, track_en};
    end

    // status copies
    logic [7:0] status_copy [8];
    logic       status_req_sync;
    logic       status_capture;
    logic       status_held_valid;
    logic [2:0] status_held_addr;
    logic [7:0] status_held_data;

    wrap_sync u_status_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_req),
        .q     (status_req_sync)
    );

    assign status_capture = status_req_sync && !status_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_ack <= 1'b0;
            status_held_valid <= 1'b0;
        end else begin
            status_ack <= status_req_sync;
            status_held_valid <= status_capture && ring_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (status_capture) begin
            status_held_addr <= status_addr;
            status_held_data <= status_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int a = 0; a < 8; a++) begin
                status_copy[a] <= 8'd0;
            end
        end else if (status_held_valid) begin
            status_copy[status_held_addr] <= status_held_data;
        end
    end

    // read value
    logic [7:0] read_value;

    always_comb begin
        read_value = 8'd0;
        if (frame_addr <= LAST_CONFIG) begin
            read_value = config_word[frame_addr[5:0]];
        end else if (frame_addr[7:3] == 5'b00110) begin
            read_value = status_copy[frame_addr[2:0]];
        end else if (frame_addr == 8'h3F) begin
            read_value = CHIP_ID;
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= 8'd0;
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= late_valid;
            if (frame_hit) begin
                ring_out_data <= late_data | 8'h40;
            end else if (hit_third && !frame_write) begin
                ring_out_data <= read_value;
            end else begin
                ring_out_data <= late_data;
            end
        end
    end

    // ready after reset
    logic       config_ack_sync;
    logic       core_ready_sync;
    logic       core_ready_seen;
    logic [2:0] ready_count;

    wrap_sync u_config_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_ack),
        .q     (config_ack_sync)
    );

    wrap_sync u_core_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 3'd0;
            ring_ready <= 1'b0;
            core_ready_seen <= 1'b0;
        end else begin
            core_ready_seen <= core_ready_sync;
            if (ready_count != READY_WAIT) begin
                ready_count <= ready_count + 3'd1;
            end
            if (ready_count == READY_WAIT && !config_ack_sync && !status_req_sync && !status_ack) begin
                ring_ready <= 1'b1;
            end
        end
    end

    // dirty registers, lowest address first
    logic [NUM_CONFIG-1:0] dirty;
    logic                  reload_active;
    logic [5:0]            reload_index;
    logic [5:0]            dirty_index;
    logic [5:0]            send_index;
    logic                  send_load;
    logic                  send_pending;
    logic                  core_restart;

    always_comb begin
        dirty_index = 6'd0;
        for (int i = NUM_CONFIG - 1; i >= 0; i--) begin
            if (dirty[i]) begin
                dirty_index = 6'(i);
            end
        end
    end

    assign send_index = reload_active ? reload_index : dirty_index;
    assign send_load = !config_req && !send_pending && !config_ack_sync && ring_ready && core_ready_seen
                       && (reload_active || dirty != '0);

    // A core reset is taken from the fall of core_ready. Its rise cannot be used,
    // because the synchronizer shows a rise after every ring reset too.
    assign core_restart = core_ready_seen && !core_ready_sync;

    // reload of the reset values
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_active <= 1'b1;
            reload_index <= 6'd0;
        end else if (core_restart) begin
            reload_active <= 1'b0;
        end else if (send_load && reload_active) begin
            reload_index <= reload_index + 6'd1;
            if (reload_index == 6'(NUM_CONFIG - 1)) begin
                reload_active <= 1'b0;
            end
        end
    end

    // A ring write sets its bit after the clear of a load in the same cycle,
    // so a value written during its own transfer is sent again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty <= '0;
        end else if (core_restart) begin
            dirty <= '1;
        end else begin
            for (int i = 0; i < NUM_CONFIG; i++) begin
                if (write_strobe && frame_addr == 8'(i)) begin
                    dirty[i] <= 1'b1;
                end else if (send_load && !reload_active && send_index == 6'(i)) begin
                    dirty[i] <= 1'b0;
                end
            end
        end
    end

    // reset words
    logic [7:0] reset_word;

    always_comb begin
        case (reload_index)
            6'h20: reset_word = 8'h66;
            6'h21: reset_word = 8'h0C;
            6'h22: reset_word = 8'h01;
            default: reset_word = 8'h00;
        endcase
    end

    // config request
    // The held word has no reset, so a ring reset cannot change it while the
    // core may still be capturing it.
    always_ff @(posedge clk) begin
        if (send_load) begin
            config_addr <= send_index;
            config_data <= reload_active ? reset_word : config_word[send_index];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_pending <= 1'b0;
            config_req <= 1'b0;
        end else begin
            send_pending <= send_load;
            if (send_pending) begin
                config_req <= 1'b1;
            end else if (config_ack_sync) begin
                config_req <= 1'b0;
            end
        end
    end

endmodule
