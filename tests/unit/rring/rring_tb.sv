// Register ring node and core crossings, on two asynchronous clocks
`timescale 1ns/1ps
module rring_tb;

    localparam real RING_HALF = 13.02085;
    localparam int NUM_CONFIG = 39;

    logic        clk_ring;
    logic        clk_core;
    logic        rst_ring_n;
    logic        rst_core_n;
    logic        rst_ring;
    logic        rst_core;

    logic [7:0]  ring_in_data;
    logic        ring_in_valid;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;

    logic        config_req;
    logic        config_ack;
    logic [5:0]  config_addr;
    logic [7:0]  config_data;
    logic        status_req;
    logic        status_ack;
    logic [2:0]  status_addr;
    logic [7:0]  status_data;
    logic        core_ready;
    logic        ring_ready;
    logic [63:0] status_regs;
    logic [63:0] status_to_core;

    logic         cfg_track_en;
    logic         cfg_loop_en;
    logic         cfg_report_en;
    logic [3:0]   cfg_kf;
    logic [3:0]   cfg_kt;
    logic [3:0]   cfg_kc;
    logic [3:0]   cfg_report_interval;
    logic [23:0]  cfg_freq_init;
    logic [143:0] cfg_cell_pci;
    logic [15:0]  cfg_cell_en;
    logic         cfg_cell_event;
    logic         cfg_cell_event_hi;
    logic [3:0]   cfg_cell_event_idx;
    logic         cfg_reload_done;

    int errors = 0;

    // design under test
    wrap_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_pin_n (rst_ring_n),
        .test_mode (1'b0),
        .rst_n     (rst_ring)
    );

    wrap_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .test_mode (1'b0),
        .rst_n     (rst_core)
    );

    rring_node u_node (
        .clk            (clk_ring),
        .rst_n          (rst_ring),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .config_req     (config_req),
        .config_ack     (config_ack),
        .config_addr    (config_addr),
        .config_data    (config_data),
        .status_req     (status_req),
        .status_ack     (status_ack),
        .status_addr    (status_addr),
        .status_data    (status_data),
        .core_ready     (core_ready),
        .ring_ready     (ring_ready)
    );

    rring_core u_core (
        .clk                 (clk_core),
        .rst_n               (rst_core),
        .scan_en             (1'b0),
        .config_req          (config_req),
        .config_ack          (config_ack),
        .config_addr         (config_addr),
        .config_data         (config_data),
        .status_req          (status_req),
        .status_ack          (status_ack),
        .status_addr         (status_addr),
        .status_data         (status_data),
        .core_ready          (core_ready),
        .ring_ready          (ring_ready),
        .status_regs         (status_to_core),
        .cfg_track_en        (cfg_track_en),
        .cfg_loop_en         (cfg_loop_en),
        .cfg_report_en       (cfg_report_en),
        .cfg_kf              (cfg_kf),
        .cfg_kt              (cfg_kt),
        .cfg_kc              (cfg_kc),
        .cfg_report_interval (cfg_report_interval),
        .cfg_freq_init       (cfg_freq_init),
        .cfg_cell_pci        (cfg_cell_pci),
        .cfg_cell_en         (cfg_cell_en),
        .cfg_cell_event      (cfg_cell_event),
        .cfg_cell_event_hi   (cfg_cell_event_hi),
        .cfg_cell_event_idx  (cfg_cell_event_idx),
        .cfg_reload_done     (cfg_reload_done)
    );

    // clocks
    // The core period swings between 8.60 and 8.76 ns every 500 cycles with a
    // little jitter, so the core edges drift through every phase of the ring clock.
    // With core_locked set the core runs at exactly three times the ring rate, and
    // every third rising edge lies within 15 ps of a ring edge. The jitter then
    // decides on which edge each synchronizer takes a change, as metastability
    // does in silicon when the two clocks hold their phase.
    int core_cycles = 0;
    bit core_locked = 1'b0;

    initial begin
        clk_ring = 1'b0;
        forever begin
            #(RING_HALF) clk_ring = ~clk_ring;
        end
    end

    initial begin
        real half;
        int jitter;
        realtime origin;
        realtime ring_period;
        int locked_count;
        clk_core = 1'b0;
        forever begin
            if (core_locked) begin
                @(posedge clk_ring);
                origin = $realtime;
                @(posedge clk_ring);
                ring_period = $realtime - origin;
                origin = $realtime;
                locked_count = 1;
                while (core_locked) begin
                    jitter = $urandom_range(30);
                    #(origin + locked_count * ring_period / 3.0 + 0.001 * (jitter - 15) - $realtime) clk_core = 1'b1;
                    #(ring_period / 6.0) clk_core = 1'b0;
                    locked_count = locked_count + 1;
                    core_cycles = core_cycles + 1;
                end
            end else begin
                jitter = $urandom_range(60);
                half = ((core_cycles / 500) % 2 == 1) ? 4.38 : 4.30;
                half = half + 0.001 * (jitter - 30);
                #(half) clk_core = 1'b1;
                #(half) clk_core = 1'b0;
                core_cycles = core_cycles + 1;
            end
        end
    end

    // register map model
    function automatic logic [7:0] config_mask(input int addr);
        if (addr < 32) begin
            return addr % 2 == 0 ? 8'hFF : 8'h81;
        end
        case (addr)
            32'h20: return 8'hFF;
            32'h21: return 8'h0F;
            32'h22: return 8'h0F;
            32'h23: return 8'hFF;
            32'h24: return 8'hFF;
            32'h25: return 8'hFF;
            32'h26: return 8'h07;
            default: return 8'h00;
        endcase
    endfunction

    function automatic logic [7:0] config_reset(input int addr);
        case (addr)
            32'h20: return 8'h66;
            32'h21: return 8'h0C;
            32'h22: return 8'h01;
            default: return 8'h00;
        endcase
    endfunction

    logic [7:0] model_reg [NUM_CONFIG];
    logic [7:0] chip_id_expected = 8'h4D;
    bit         status_check = 1'b0;

    task automatic model_reset();
        for (int a = 0; a < NUM_CONFIG; a++) begin
            model_reg[a] = config_reset(a);
        end
    endtask

    function automatic logic [7:0] model_read(input logic [7:0] addr, output bit known);
        known = 1'b1;
        if (addr < NUM_CONFIG) begin
            return model_reg[addr];
        end
        if (addr >= 8'h30 && addr <= 8'h37) begin
            known = status_check;
            return status_regs[8 * (addr - 8'h30) +: 8];
        end
        if (addr == 8'h3F) begin
            return chip_id_expected;
        end
        return 8'h00;
    endfunction

    // ring driver
    typedef struct packed {
        logic       valid;
        logic [7:0] data;
    } ring_byte_t;

    ring_byte_t drive_queue [$];
    int         frames_answered = 0;
    int         frames_passed = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        forever begin
            @(posedge clk_ring);
            #1;
            if (drive_queue.size() > 0) begin
                ring_byte_t item;
                item = drive_queue.pop_front();
                ring_in_valid = item.valid;
                ring_in_data = item.data;
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = 8'($urandom);
            end
        end
    end

    task automatic push_byte(input logic [7:0] data);
        drive_queue.push_back({1'b1, data});
    endtask

    task automatic push_idle(input int count);
        for (int i = 0; i < count; i++) begin
            drive_queue.push_back({1'b0, 8'($urandom)});
        end
    endtask

    task automatic push_frame(input bit write, input bit done, input logic [5:0] node,
                              input logic [7:0] addr, input logic [7:0] data);
        push_byte({write, done, node});
        push_byte(addr);
        push_byte(data);
    endtask

    task automatic ring_write(input logic [7:0] addr, input logic [7:0] data);
        push_frame(1'b1, 1'b0, 6'h05, addr, data);
        push_idle(1 + $urandom_range(2));
    endtask

    task automatic ring_read(input logic [7:0] addr);
        push_frame(1'b0, 1'b0, 6'h05, addr, 8'($urandom));
        push_idle(1 + $urandom_range(2));
    endtask

    task automatic drain_ring();
        while (drive_queue.size() > 0) begin
            @(posedge clk_ring);
        end
        repeat (6) @(posedge clk_ring);
    endtask

    // ring reference
    // Each edge records what the port sampled and whether the port accepted it.
    // The reset model follows the pin: a byte is accepted from the third edge
    // after rst_ring_n rises. Any reset inside a byte's three cycles clears it.
    logic       model_stage1;
    logic       model_stage2;
    bit         reset_since_edge;
    bit         reset_for_model;
    int         ring_edge = 0;
    bit         in_accepted [int];
    logic [7:0] in_data_at [int];
    logic       in_valid_at [int];
    int         in_position [int];
    bit         reset_in_cycle [int];
    bit         hit_at [int];
    bit         write_at [int];
    logic [7:0] addr_at [int];
    bit         state_watch = 1'b0;

    always @(negedge rst_ring_n) begin
        reset_since_edge = 1'b1;
        reset_for_model = 1'b1;
        model_stage1 = 1'b0;
        model_stage2 = 1'b0;
    end

    always @(posedge clk_ring) begin
        int k;
        bit accepted;
        ring_edge = ring_edge + 1;
        k = ring_edge;
        accepted = rst_ring_n && model_stage2;
        in_accepted[k] = accepted;
        in_valid_at[k] = accepted && ring_in_valid;
        in_data_at[k] = accepted ? ring_in_data : 8'h00;
        reset_in_cycle[k] = reset_since_edge || !rst_ring_n;
        reset_since_edge = 1'b0;
        in_position[k] = 0;
        if (in_valid_at.exists(k - 1) && in_valid_at[k - 1] && in_valid_at[k] && in_position[k - 1] != 2) begin
            in_position[k] = in_position[k - 1] + 1;
        end
        if (rst_ring_n) begin
            model_stage2 = model_stage1;
            model_stage1 = 1'b1;
        end
    end

    // Checked half a cycle after edge m: the output shows the byte sampled at m - 3.
    always @(negedge clk_ring) begin
        int m;
        int k;
        bit cleared;
        bit known;
        logic [7:0] expected_data;
        logic       expected_valid;
        m = ring_edge;
        k = m - 3;
        if (reset_for_model || !rst_ring_n) begin
            model_reset();
            reset_for_model = 1'b0;
        end
        if (k >= 1) begin
            cleared = !in_accepted[k] || reset_in_cycle[k + 1] || reset_in_cycle[k + 2] || reset_in_cycle[k + 3]
                      || reset_since_edge || !rst_ring_n;
            known = 1'b1;
            expected_valid = 1'b0;
            expected_data = 8'h00;
            hit_at[k] = 1'b0;
            if (!cleared) begin
                expected_valid = in_valid_at[k];
                expected_data = in_data_at[k];
                if (in_valid_at[k] && in_position[k] == 0 && in_valid_at[k + 1] && in_valid_at[k + 2]
                    && in_data_at[k][6] == 1'b0 && in_data_at[k][5:0] == 6'h05) begin
                    hit_at[k] = 1'b1;
                    write_at[k] = in_data_at[k][7];
                    addr_at[k] = in_data_at[k + 1];
                    expected_data = in_data_at[k] | 8'h40;
                end
                if (in_position[k] == 2 && hit_at.exists(k - 2) && hit_at[k - 2]) begin
                    if (write_at[k - 2]) begin
                        if (addr_at[k - 2] < NUM_CONFIG) begin
                            model_reg[addr_at[k - 2]] = in_data_at[k] & config_mask(addr_at[k - 2]);
                        end
                        frames_passed = frames_passed + 1;
                    end else begin
                        expected_data = model_read(addr_at[k - 2], known);
                        frames_answered = frames_answered + 1;
                        if (state_watch && addr_at[k - 2] == 8'h30) begin
                            note_state_read(ring_out_data);
                        end
                    end
                end
            end
            if (ring_out_valid !== expected_valid || (known && ring_out_data !== expected_data)) begin
                errors = errors + 1;
                $error("ring out at edge %0d: got %b/%h, expected %b/%h (input %0d: valid %b data %h position %0d)",
                       m, ring_out_valid, ring_out_data, expected_valid, expected_data, k, in_valid_at[k],
                       in_data_at[k], in_position[k]);
            end
        end
    end

    // crossing monitors
    realtime    last_config_rise = 0;
    realtime    last_status_rise = 0;
    int         sent_count [NUM_CONFIG];
    int         sent_order [$];
    bit         record_order = 1'b0;

    always @(posedge config_req) begin
        last_config_rise = $realtime;
        if (config_addr < NUM_CONFIG) begin
            sent_count[config_addr] = sent_count[config_addr] + 1;
        end
        if (record_order) begin
            sent_order.push_back(int'(config_addr));
        end
    end

    always @(posedge status_req) begin
        last_status_rise = $realtime;
    end

    // a ring write to 0x24 during its transfer, and one in the very cycle it is loaded
    bit rewrite_seen = 1'b0;
    bit reload_cycle_seen = 1'b0;

    always @(posedge clk_ring) begin
        if (u_node.write_strobe === 1'b1 && u_node.frame_addr == 8'h24 && config_addr == 6'h24
            && (config_req === 1'b1 || u_node.send_pending === 1'b1)) begin
            rewrite_seen = 1'b1;
        end
        if (u_node.write_strobe === 1'b1 && u_node.frame_addr == 8'h24 && u_node.send_load === 1'b1
            && u_node.send_index == 6'h24) begin
            reload_cycle_seen = 1'b1;
        end
    end

    // config words must stay put while the core may capture them
    always @(config_addr or config_data) begin
        if (config_req === 1'b1 || config_ack === 1'b1) begin
            errors = errors + 1;
            $error("config held word changed during a transfer");
        end
    end

    always @(status_addr or status_data) begin
        if (status_req === 1'b1 || status_ack === 1'b1) begin
            errors = errors + 1;
            $error("status held word changed during a transfer");
        end
    end

    // ready waits after each reset
    int ring_cycles_out_of_reset = 0;
    int core_cycles_out_of_reset = 0;

    always @(posedge clk_ring or negedge rst_ring) begin
        if (!rst_ring) begin
            ring_cycles_out_of_reset <= 0;
        end else begin
            ring_cycles_out_of_reset <= ring_cycles_out_of_reset + 1;
        end
    end

    always @(posedge clk_core or negedge rst_core) begin
        if (!rst_core) begin
            core_cycles_out_of_reset <= 0;
        end else begin
            core_cycles_out_of_reset <= core_cycles_out_of_reset + 1;
        end
    end

    always @(posedge ring_ready) begin
        if (ring_cycles_out_of_reset < 4) begin
            errors = errors + 1;
            $error("ring_ready rose %0d ring cycles after reset", ring_cycles_out_of_reset);
        end
    end

    always @(posedge core_ready) begin
        if (core_cycles_out_of_reset < 16) begin
            errors = errors + 1;
            $error("core_ready rose %0d core cycles after reset", core_cycles_out_of_reset);
        end
    end

    // After a core reset the copy keeps its reset values until core_ready rises,
    // even if a transfer from before the reset completes meanwhile.
    bit core_fresh = 1'b0;

    always @(negedge rst_core_n) begin
        core_fresh = 1'b1;
    end

    always @(posedge core_ready) begin
        core_fresh = 1'b0;
    end

    always @(posedge clk_core) begin
        if (core_fresh && rst_core_n) begin
            check_core_reset_values();
        end
    end

    // cell events against the ring model
    bit event_check = 1'b0;
    int event_count = 0;
    int event_order [$];

    always @(posedge clk_core) begin
        if (event_check && cfg_cell_event === 1'b1) begin
            int k;
            k = int'(cfg_cell_event_idx);
            event_count = event_count + 1;
            event_order.push_back(2 * k + int'(cfg_cell_event_hi));
            if (cfg_cell_event_hi) begin
                if (cfg_cell_en[k] !== model_reg[2 * k + 1][7] || cfg_cell_pci[9 * k + 8] !== model_reg[2 * k + 1][0]) begin
                    errors = errors + 1;
                    $error("cell %0d high event with enable %b pci8 %b", k, cfg_cell_en[k], cfg_cell_pci[9 * k + 8]);
                end
            end else if (cfg_cell_pci[9 * k +: 8] !== model_reg[2 * k]) begin
                errors = errors + 1;
                $error("cell %0d low event with pci %h", k, cfg_cell_pci[9 * k +: 8]);
            end
        end
    end

    // STATE as the engine builds it: bit 3 reload done, bits 1:0 at 2 while tracking
    bit state_follows_core = 1'b0;

    assign status_to_core = state_follows_core
                            ? {status_regs[63:8], 4'd0, cfg_reload_done, 1'b0, cfg_track_en, 1'b0}
                            : status_regs;

    // CTRL applied by the core
    int ctrl_applied = 0;

    always @(posedge clk_core) begin
        if (u_core.config_held_valid === 1'b1 && u_core.config_held_addr == 6'h26) begin
            ctrl_applied = ctrl_applied + 1;
        end
    end

    // reload done after a ring reset, at the core and in STATE reads
    bit done_watch = 1'b0;
    bit ring_released = 1'b0;
    int ctrl_before = 0;
    int state_reads_before = 0;
    int state_tracking_before = 0;
    int done_errors = 0;
    int state_errors = 0;

    always @(posedge rst_ring_n) begin
        ring_released = 1'b1;
    end

    always @(posedge clk_core) begin
        if (done_watch && ring_released && rst_ring_n === 1'b1 && ctrl_applied == ctrl_before
            && cfg_reload_done !== 1'b0) begin
            done_errors = done_errors + 1;
            if (done_errors == 1) begin
                errors = errors + 1;
                $error("reload done set after the ring reset before CTRL of the reload reached the core");
            end
        end
    end

    function automatic void note_state_read(input logic [7:0] value);
        if (ctrl_applied != ctrl_before) begin
            return;
        end
        state_reads_before = state_reads_before + 1;
        if (value == 8'h02) begin
            state_tracking_before = state_tracking_before + 1;
        end
        if (value[3] !== 1'b0) begin
            errors = errors + 1;
            state_errors = state_errors + 1;
            if (state_errors <= 3) begin
                $error("STATE read %h after the ring reset before CTRL of the reload reached the core", value);
            end
        end
    endfunction

    // TRACK_EN at the core after a ring reset, and the values a tracking start takes
    bit         track_watch = 1'b0;
    bit         track_low_seen = 1'b0;
    bit         track_start_seen = 1'b0;
    logic [23:0] start_freq_init;
    logic        start_cell_enable;

    always @(posedge clk_core) begin
        if (track_watch && ring_released) begin
            if (cfg_track_en === 1'b0) begin
                track_low_seen = 1'b1;
            end else if (track_low_seen && !track_start_seen) begin
                track_start_seen = 1'b1;
                start_freq_init = cfg_freq_init;
                start_cell_enable = cfg_cell_en[0];
            end
        end
    end

    // Back-to-back config transfers: an interval counts only if the node loaded
    // its next word at the first edge after the handshake of the last one ended,
    // that is with config_req low and the synchronized acknowledge seen high and
    // then low again.
    localparam int TRANSFER_MIN = 7;
    localparam int TRANSFER_MAX = 9;
    int transfer_start = 0;
    bit transfer_back_to_back = 1'b0;
    int transfer_phase = 2;
    int transfer_count [2];
    int transfer_shortest [2];
    int transfer_longest [2];
    int transfer_histogram [2][int];

    initial begin
        for (int m = 0; m < 2; m++) begin
            transfer_count[m] = 0;
            transfer_shortest[m] = 1000;
            transfer_longest[m] = 0;
        end
    end

    always @(posedge clk_ring) begin
        if (transfer_phase == 0 && u_node.config_ack_sync === 1'b1) begin
            transfer_phase = 1;
        end else if (transfer_phase == 1 && u_node.config_ack_sync === 1'b0 && config_req === 1'b0) begin
            transfer_phase = 2;
            if (u_node.send_load !== 1'b1) begin
                transfer_back_to_back = 1'b0;
            end
        end
    end

    always @(negedge rst_ring) begin
        transfer_back_to_back = 1'b0;
    end

    always @(posedge config_req) begin
        int interval;
        int m;
        interval = ring_edge - transfer_start;
        m = int'(core_locked);
        if (transfer_back_to_back && rst_ring === 1'b1) begin
            transfer_count[m] = transfer_count[m] + 1;
            if (interval < transfer_shortest[m]) begin
                transfer_shortest[m] = interval;
            end
            if (interval > transfer_longest[m]) begin
                transfer_longest[m] = interval;
            end
            if (transfer_histogram[m].exists(interval)) begin
                transfer_histogram[m][interval] = transfer_histogram[m][interval] + 1;
            end else begin
                transfer_histogram[m][interval] = 1;
            end
            if (interval < TRANSFER_MIN || interval > TRANSFER_MAX) begin
                errors = errors + 1;
                $error("back-to-back transfers %0d ring cycles apart", interval);
            end
        end
        transfer_start = ring_edge;
        transfer_back_to_back = 1'b1;
        transfer_phase = 0;
    end

    // Status copies back after a ring reset, counted in ring edges from the pin's
    // rise. Only resets with all eight bytes nonzero and steady, and no core
    // reset meanwhile, are measured.
    localparam int STATUS_BACK_MAX = 74;
    bit          back_measuring = 1'b0;
    int          back_edges = 0;
    logic [63:0] back_value;
    int          back_count [2];
    int          back_longest [2];

    initial begin
        for (int m = 0; m < 2; m++) begin
            back_count[m] = 0;
            back_longest[m] = 0;
        end
    end

    function automatic bit copies_hold(input logic [63:0] value);
        for (int a = 0; a < 8; a++) begin
            if (u_node.status_copy[a] !== value[8 * a +: 8]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit bytes_nonzero(input logic [63:0] value);
        for (int a = 0; a < 8; a++) begin
            if (value[8 * a +: 8] == 8'h00) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    always @(posedge rst_ring_n) begin
        #0.01;
        back_measuring = bytes_nonzero(status_to_core) && rst_core_n === 1'b1;
        back_edges = 0;
        back_value = status_to_core;
    end

    always @(negedge rst_ring_n) begin
        back_measuring = 1'b0;
    end

    always @(negedge clk_ring) begin
        if (back_measuring) begin
            if (status_to_core !== back_value || rst_core_n !== 1'b1) begin
                back_measuring = 1'b0;
            end else if (copies_hold(back_value)) begin
                int m;
                m = int'(core_locked);
                back_measuring = 1'b0;
                back_count[m] = back_count[m] + 1;
                if (back_edges > back_longest[m]) begin
                    back_longest[m] = back_edges;
                end
                if (back_edges > STATUS_BACK_MAX) begin
                    errors = errors + 1;
                    $error("status registers back %0d ring cycles after a ring reset", back_edges);
                end
            end
        end
    end

    always @(posedge clk_ring) begin
        if (back_measuring) begin
            back_edges = back_edges + 1;
        end
    end

    // checks
    // Quiet means no request rose for 1.5 us since the wait began or since
    // either reset pin last rose, which is far longer than one transfer takes.
    realtime last_reset_rise = 0;

    always @(posedge rst_ring_n or posedge rst_core_n) begin
        last_reset_rise = $realtime;
    end

    task automatic wait_quiet();
        realtime start;
        realtime last;
        start = $realtime;
        forever begin
            @(posedge clk_ring);
            last = start;
            if (last_config_rise > last) begin
                last = last_config_rise;
            end
            if (last_status_rise > last) begin
                last = last_status_rise;
            end
            if (last_reset_rise > last) begin
                last = last_reset_rise;
            end
            if ($realtime - last > 1500 && config_req === 1'b0 && config_ack === 1'b0 && status_req === 1'b0
                && status_ack === 1'b0 && ring_ready === 1'b1 && core_ready === 1'b1) begin
                break;
            end
            if ($realtime - start > 40000) begin
                errors = errors + 1;
                $error("crossings still busy after 40 us");
                break;
            end
        end
    endtask

    task automatic check_core(input string label);
        int mismatches;
        mismatches = 0;
        for (int k = 0; k < 16; k++) begin
            if (cfg_cell_pci[9 * k +: 9] !== {model_reg[2 * k + 1][0], model_reg[2 * k]}) begin
                mismatches++;
            end
            if (cfg_cell_en[k] !== model_reg[2 * k + 1][7]) begin
                mismatches++;
            end
        end
        if ({cfg_kt, cfg_kf} !== model_reg[32] || cfg_kc !== model_reg[33][3:0]) begin
            mismatches++;
        end
        if (cfg_report_interval !== model_reg[34][3:0]) begin
            mismatches++;
        end
        if (cfg_freq_init !== {model_reg[37], model_reg[36], model_reg[35]}) begin
            mismatches++;
        end
        if ({cfg_report_en, cfg_loop_en, cfg_track_en} !== model_reg[38][2:0]) begin
            mismatches++;
        end
        if (cfg_reload_done !== 1'b1) begin
            mismatches++;
        end
        if (mismatches != 0) begin
            errors = errors + 1;
            $error("%s: core copy differs from the ring registers in %0d fields", label, mismatches);
        end
    endtask

    task automatic check_core_reset_values();
        if (cfg_cell_pci !== '0 || cfg_cell_en !== '0 || cfg_kf !== 4'd6 || cfg_kt !== 4'd6 || cfg_kc !== 4'd12
            || cfg_report_interval !== 4'd1 || cfg_freq_init !== 24'd0 || cfg_track_en !== 1'b0
            || cfg_loop_en !== 1'b0 || cfg_report_en !== 1'b0 || cfg_reload_done !== 1'b0 || cfg_cell_event !== 1'b0) begin
            errors = errors + 1;
            $error("core copy not at reset values during core reset");
        end
    endtask

    task automatic read_back_all();
        status_check = 1'b1;
        for (int a = 0; a < 256; a++) begin
            ring_read(8'(a));
        end
        drain_ring();
        status_check = 1'b0;
    endtask

    task automatic random_writes(input int count);
        for (int i = 0; i < count; i++) begin
            ring_write(8'($urandom_range(8'h27)), 8'($urandom));
        end
    endtask

    task automatic settle_and_check(input string label);
        drain_ring();
        wait_quiet();
        check_core(label);
        read_back_all();
    endtask

    // resets
    task automatic pulse_ring_reset(input real width);
        rst_ring_n = 1'b0;
        #(width);
        rst_ring_n = 1'b1;
    endtask

    task automatic pulse_core_reset(input real width);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
    endtask

    // Waits for one handshake phase of a crossing, then pulses one reset.
    task automatic reset_in_phase(input bit config_side, input bit req_level, input bit ack_level,
                                  input bit reset_ring, input real width, input string label);
        realtime start;
        start = $realtime;
        forever begin
            #0.25;
            if (config_side && config_req === req_level && config_ack === ack_level && (req_level || ack_level
                || u_node.send_pending === 1'b1)) begin
                break;
            end
            if (!config_side && status_req === req_level && status_ack === ack_level && (req_level || ack_level
                || u_core.send_pending === 1'b1)) begin
                break;
            end
            if ($realtime - start > 20000) begin
                errors = errors + 1;
                $error("%s: handshake phase never seen", label);
                return;
            end
        end
        #($urandom_range(3000) / 1000.0);
        if (reset_ring) begin
            pulse_ring_reset(width);
        end else begin
            pulse_core_reset(width);
        end
        settle_and_check(label);
    endtask

    // Status lag: all eight bytes change together, right after a core edge, with
    // the status crossing idle. The lag runs to the ring edge that loads the last
    // copy.
    localparam int STATUS_LAG_MAX = 64;
    int status_lag_count [2];
    int status_lag_longest [2];
    int status_lag_shortest [2];

    initial begin
        for (int m = 0; m < 2; m++) begin
            status_lag_count[m] = 0;
            status_lag_longest[m] = 0;
            status_lag_shortest[m] = 1000;
        end
    end

    task automatic measure_status_lag();
        logic [63:0] value;
        int          start;
        int          lag;
        int          m;
        wait_quiet();
        #($urandom_range(30000) / 1000.0);
        @(posedge clk_core);
        #0.1;
        value = status_regs;
        for (int a = 0; a < 8; a++) begin
            logic [7:0] next;
            do begin
                next = 8'($urandom_range(255, 1));
            end while (next == value[8 * a +: 8]);
            value[8 * a +: 8] = next;
        end
        status_regs = value;
        start = ring_edge;
        do begin
            @(negedge clk_ring);
        end while (!copies_hold(value) && ring_edge - start < 200);
        lag = ring_edge - start;
        m = int'(core_locked);
        status_lag_count[m] = status_lag_count[m] + 1;
        if (lag > status_lag_longest[m]) begin
            status_lag_longest[m] = lag;
        end
        if (lag < status_lag_shortest[m]) begin
            status_lag_shortest[m] = lag;
        end
        if (lag > STATUS_LAG_MAX) begin
            errors = errors + 1;
            $error("status copies %0d ring cycles behind the core", lag);
        end
    endtask

    // tracking on the serving cell
    task automatic start_tracking();
        ring_write(8'h23, 8'hCD);
        ring_write(8'h24, 8'hFD);
        ring_write(8'h25, 8'hFF);
        ring_write(8'h00, 8'h2A);
        ring_write(8'h01, 8'h81);
        ring_write(8'h26, 8'h07);
        drain_ring();
        wait_quiet();
        if (cfg_track_en !== 1'b1 || cfg_freq_init !== 24'hFFFDCD || cfg_cell_en[0] !== 1'b1
            || cfg_reload_done !== 1'b1) begin
            errors = errors + 1;
            $error("tracking set-up not at the core: TRACK_EN %b, FREQ_INIT %h, cell 0 %b, reload done %b",
                   cfg_track_en, cfg_freq_init, cfg_cell_en[0], cfg_reload_done);
        end
    endtask

    // A ring reset released at a random phase, then edges E0 and E1, so that a
    // frame pushed next starts at E2
    task automatic ring_reset_cycles(input int cycles);
        @(posedge clk_ring);
        #($urandom_range(20000) / 1000.0 + 1.0);
        rst_ring_n = 1'b0;
        repeat (cycles) @(posedge clk_ring);
        #($urandom_range(20000) / 1000.0 + 1.0);
        rst_ring_n = 1'b1;
        @(posedge clk_ring);
        @(posedge clk_ring);
    endtask

    // sequence
    initial begin
        int writes;
        int errors_before;
        bit ordered;
        status_regs = 64'h0;
        rst_ring_n = 1'b0;
        rst_core_n = 1'b0;
        model_reset();
        for (int a = 0; a < NUM_CONFIG; a++) begin
            sent_count[a] = 0;
        end
        #100;
        rst_core_n = 1'b1;
        #37;
        rst_ring_n = 1'b1;
        status_regs = 64'h1122_3344_5566_7788;

        // start-up resync, then every register read back
        settle_and_check("start-up");
        $display("start-up resync and read-back done at %0t", $realtime);

        // frames for other nodes, done frames, partial runs and runs longer than a frame
        for (int i = 0; i < 400; i++) begin
            int kind;
            kind = $urandom_range(9);
            case (kind)
                0: push_frame(1'($urandom), 1'b0, 6'($urandom_range(63)), 8'($urandom_range(8'h40)), 8'($urandom));
                1: push_frame(1'($urandom), 1'b1, 6'h05, 8'($urandom_range(8'h27)), 8'($urandom));
                2: push_byte({1'b1, 1'b0, 6'h05});
                3: begin
                    push_byte({1'b1, 1'b0, 6'h05});
                    push_byte(8'($urandom_range(8'h27)));
                end
                4: begin
                    push_frame(1'b1, 1'b0, 6'h05, 8'($urandom_range(8'h27)), 8'($urandom));
                    push_byte({1'b1, 1'b0, 6'h05});
                end
                5: begin
                    push_frame(1'b0, 1'b0, 6'h05, 8'($urandom), 8'($urandom));
                    push_frame(1'b1, 1'b0, 6'h05, 8'($urandom_range(8'h27)), 8'($urandom));
                end
                6: push_frame(1'b1, 1'b0, 6'h05, 8'($urandom), 8'($urandom));
                default: push_frame(1'($urandom), 1'b0, 6'h05, 8'($urandom_range(8'h40)), 8'($urandom));
            endcase
            push_idle($urandom_range(2));
        end
        settle_and_check("mixed traffic");
        $display("mixed traffic: %0d reads answered, %0d writes stored", frames_answered, frames_passed);

        // a register written again during its own transfer, or in the cycle
        // its transfer is loaded, is sent again
        for (int gap = 0; gap < 24 && !(rewrite_seen && reload_cycle_seen); gap++) begin
            int sent_before;
            sent_before = sent_count['h24];
            push_frame(1'b1, 1'b0, 6'h05, 8'h23, 8'($urandom));
            push_frame(1'b1, 1'b0, 6'h05, 8'h24, 8'hA5);
            push_idle(gap % 12);
            push_frame(1'b1, 1'b0, 6'h05, 8'h24, 8'h5A);
            settle_and_check("write during its own transfer");
            if (cfg_freq_init[15:8] !== 8'h5A) begin
                errors = errors + 1;
                $error("register 0x24 sent %0d times, core has %h", sent_count['h24] - sent_before, cfg_freq_init[15:8]);
            end
        end
        if (!rewrite_seen || !reload_cycle_seen) begin
            errors = errors + 1;
            $error("writes during a transfer %b, in the load cycle %b", rewrite_seen, reload_cycle_seen);
        end

        // ring reset alone: all registers resent in address order, control last
        random_writes(20);
        drain_ring();
        wait_quiet();
        sent_order.delete();
        record_order = 1'b1;
        pulse_ring_reset(40.0);
        settle_and_check("ring reset alone");
        record_order = 1'b0;
        ordered = sent_order.size() == NUM_CONFIG;
        for (int i = 0; i < sent_order.size(); i++) begin
            if (sent_order[i] != i) begin
                ordered = 1'b0;
            end
        end
        if (!ordered) begin
            errors = errors + 1;
            $error("ring reset resync sent %0d words, not 0x00 to 0x26 in order", sent_order.size());
        end

        // core reset alone: reset values, nothing sent while the core is not ready,
        // then every cell register arrives in order with its event
        random_writes(25);
        drain_ring();
        wait_quiet();
        event_order.delete();
        event_count = 0;
        event_check = 1'b1;
        rst_core_n = 1'b0;
        #300;
        check_core_reset_values();
        begin
            realtime held;
            held = last_config_rise;
            random_writes(5);
            #1000;
            if (last_config_rise != held) begin
                errors = errors + 1;
                $error("config sent while the core was held in reset");
            end
        end
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_core);
        check_core_reset_values();
        settle_and_check("core reset alone");
        event_check = 1'b0;
        ordered = event_order.size() == 32;
        for (int i = 0; i < event_order.size(); i++) begin
            if (event_order[i] != i) begin
                ordered = 1'b0;
            end
        end
        if (!ordered) begin
            errors = errors + 1;
            $error("core reset resync gave %0d cell events, not 32 in order", event_order.size());
        end

        // each reset alone after odd and even write counts
        for (int i = 0; i < 8; i++) begin
            writes = (i % 2 == 0) ? 7 : 8;
            random_writes(writes);
            drain_ring();
            #($urandom_range(4000));
            if (i < 4) begin
                pulse_ring_reset(i * 9.0 + 0.7);
            end else begin
                pulse_core_reset((i - 4) * 3.0 + 0.4);
            end
            settle_and_check($sformatf("reset %0d after %0d writes", i, writes));
        end

        // short reset pulses in every handshake phase of both crossings
        for (int side = 0; side < 2; side++) begin
            for (int target = 0; target < 2; target++) begin
                for (int phase = 0; phase < 4; phase++) begin
                    bit req_level;
                    bit ack_level;
                    real width;
                    req_level = phase == 1 || phase == 2;
                    ack_level = phase == 2 || phase == 3;
                    width = target == 0 ? 0.5 + $urandom_range(20) : 0.3 + $urandom_range(6);
                    if (side == 0) begin
                        random_writes(6);
                    end else begin
                        status_regs = {$urandom, $urandom};
                    end
                    reset_in_phase(side == 0, req_level, ack_level, target == 0, width,
                                   $sformatf("%s crossing, %s reset, req %b ack %b", side == 0 ? "config" : "status",
                                             target == 0 ? "ring" : "core", req_level, ack_level));
                end
            end
        end

        // writes arriving while the ring reset is pulsed
        for (int i = 0; i < 6; i++) begin
            random_writes(12);
            repeat ($urandom_range(30) + 5) @(posedge clk_ring);
            #($urandom_range(20));
            pulse_ring_reset(1.0 + $urandom_range(60));
            settle_and_check($sformatf("ring reset in traffic %0d", i));
        end

        // first accepted edge after a ring reset, and one edge earlier
        for (int early = 0; early < 2; early++) begin
            rst_ring_n = 1'b0;
            #100;
            @(posedge clk_ring);
            #5;
            rst_ring_n = 1'b1;
            @(posedge clk_ring);
            if (early == 1) begin
                // driven after E0, so sampled at E1: its first byte is lost and
                // the other two pass as a partial run
                push_frame(1'b1, 1'b0, 6'h05, 8'h23, 8'h99);
            end else begin
                @(posedge clk_ring);
                push_frame(1'b1, 1'b0, 6'h05, 8'h23, 8'h77);
            end
            drain_ring();
            wait_quiet();
            if (model_reg['h23] !== (early == 1 ? 8'h00 : 8'h77)) begin
                errors = errors + 1;
                $error("first frame after ring reset: model has %h", model_reg['h23]);
            end
            check_core($sformatf("first frame after ring reset, early %0d", early));
            read_back_all();
        end
        for (int early = 0; early < 2; early++) begin
            rst_ring_n = 1'b0;
            #100;
            @(posedge clk_ring);
            #5;
            rst_ring_n = 1'b1;
            @(posedge clk_ring);
            if (early == 0) begin
                @(posedge clk_ring);
            end
            push_frame(1'b0, 1'b0, 6'h05, 8'h3F, 8'h00);
            drain_ring();
            wait_quiet();
        end

        // status path: changes, a change during its own transfer, then a ring reset
        for (int i = 0; i < 10; i++) begin
            status_regs = {$urandom, $urandom};
            #($urandom_range(3000));
        end
        wait_quiet();
        read_back_all();
        begin
            logic [63:0] value;
            value = status_regs;
            value[39:32] = 8'hC3;
            status_regs = value;
            wait (status_req === 1'b1 && status_addr == 3'd4);
            value[39:32] = 8'h3C;
            status_regs = value;
        end
        wait_quiet();
        read_back_all();
        pulse_ring_reset(15.0);
        settle_and_check("status after ring reset");

        // ring reset while tracking: reload done stays clear at the core and in
        // STATE from the release until CTRL of the reload has arrived
        errors_before = errors;
        for (int run = 0; run < 4; run++) begin
            start_tracking();
            state_follows_core = 1'b1;
            wait_quiet();
            ctrl_before = ctrl_applied;
            state_reads_before = 0;
            state_tracking_before = 0;
            ring_released = 1'b0;
            done_watch = 1'b1;
            state_watch = 1'b1;
            ring_reset_cycles(3 + run);
            for (int i = 0; i < 120; i++) begin
                push_frame(1'b0, 1'b0, 6'h05, 8'h30, 8'($urandom));
                push_idle(1);
            end
            drain_ring();
            wait_quiet();
            done_watch = 1'b0;
            state_watch = 1'b0;
            if (ctrl_applied == ctrl_before || state_tracking_before == 0 || cfg_reload_done !== 1'b1
                || cfg_track_en !== 1'b0) begin
                errors = errors + 1;
                $error("ring reset while tracking: CTRL applied %0d times, %0d STATE reads before it (%0d tracking), reload done %b, TRACK_EN %b",
                       ctrl_applied - ctrl_before, state_reads_before, state_tracking_before, cfg_reload_done,
                       cfg_track_en);
            end
            if (u_node.status_copy[0] !== 8'h08) begin
                errors = errors + 1;
                $error("STATE %h once the reload is done, expected 08", u_node.status_copy[0]);
            end
            state_follows_core = 1'b0;
            settle_and_check($sformatf("reload done after ring reset %0d", run));
        end
        $display("RUN reload done after a ring reset: %s (%0d STATE reads before CTRL of the last reload, %0d of them 02)",
                 errors == errors_before ? "pass" : "FAIL", state_reads_before, state_tracking_before);

        // ring reset while tracking, then CTRL written in the first frame that the
        // ring accepts: the core sees TRACK_EN 0 with the reset values first
        errors_before = errors;
        for (int run = 0; run < 4; run++) begin
            start_tracking();
            ring_released = 1'b0;
            track_low_seen = 1'b0;
            track_start_seen = 1'b0;
            track_watch = 1'b1;
            ring_reset_cycles(3);
            push_frame(1'b1, 1'b0, 6'h05, 8'h26, 8'h07);
            drain_ring();
            wait_quiet();
            track_watch = 1'b0;
            if (!track_low_seen || !track_start_seen || start_freq_init !== 24'd0 || start_cell_enable !== 1'b0) begin
                errors = errors + 1;
                $error("write at E2 after a ring reset: TRACK_EN low %b, start %b, FREQ_INIT %h and cell 0 %b at the start",
                       track_low_seen, track_start_seen, start_freq_init, start_cell_enable);
            end
            if (model_reg['h26] !== 8'h07) begin
                errors = errors + 1;
                $error("write at E2 after a ring reset: model has CTRL %h", model_reg['h26]);
            end
            check_core($sformatf("write at E2 after ring reset %0d", run));
            read_back_all();
        end
        $display("RUN CTRL written at E2 after a ring reset: %s", errors == errors_before ? "pass" : "FAIL");

        // status lag with all eight bytes changing, and ring resets with the status steady
        errors_before = errors;
        for (int i = 0; i < 40; i++) begin
            measure_status_lag();
        end
        for (int i = 0; i < 8; i++) begin
            random_writes(6);
            ring_reset_cycles(1 + i % 4);
            settle_and_check($sformatf("status back after ring reset %0d", i));
        end

        // the same with the clocks locked three to one
        core_locked = 1'b1;
        wait_quiet();
        for (int i = 0; i < 30; i++) begin
            random_writes(12);
            drain_ring();
            measure_status_lag();
            random_writes(4);
            ring_reset_cycles(1 + i % 4);
            random_writes(4);
            settle_and_check($sformatf("locked clocks %0d", i));
        end
        for (int i = 0; i < 40; i++) begin
            measure_status_lag();
        end

        // figures
        for (int m = 0; m < 2; m++) begin
            string histogram;
            int counts [int];
            histogram = "";
            counts = transfer_histogram[m];
            foreach (counts[interval]) begin
                histogram = {histogram, $sformatf(" %0d:%0d", interval, counts[interval])};
            end
            $display("FIGURE %s clocks: back-to-back transfers %0d to %0d ring cycles apart (%0d intervals,%s)",
                     m == 0 ? "drifting" : "locked", transfer_shortest[m], transfer_longest[m], transfer_count[m],
                     histogram);
            $display("FIGURE %s clocks: status lag with eight bytes changed %0d to %0d ring cycles (%0d runs)",
                     m == 0 ? "drifting" : "locked", status_lag_shortest[m], status_lag_longest[m],
                     status_lag_count[m]);
            $display("FIGURE %s clocks: status back after a ring reset at most %0d ring cycles (%0d resets)",
                     m == 0 ? "drifting" : "locked", back_longest[m], back_count[m]);
            if (transfer_count[m] < 100 || status_lag_count[m] < 30 || back_count[m] < 8) begin
                errors = errors + 1;
                $error("too few measurements with %s clocks", m == 0 ? "drifting" : "locked");
            end
        end
        $display("RUN transfer and status figures: %s", errors == errors_before ? "pass" : "FAIL");

        $display("ring frames answered %0d, writes stored %0d, errors %0d", frames_answered, frames_passed, errors);
        if (errors == 0 && frames_answered > 2000) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #20ms;
        $error("watchdog expired");
        $display("UNIT FAIL");
        $finish;
    end

endmodule
