// Unit testbench for meas_unit with the real nrs_unit and a behavioural bin port
`timescale 1ns / 1ps

module meas_unit_tb;

    localparam int STIM_WORDS = 1 << 19;
    localparam int EVENTS = 1 << 14;

    localparam int OP_SLOT = 0;
    localparam int OP_SUBFRAME_END = 1;
    localparam int OP_REPORT = 2;
    localparam int OP_SEARCH = 3;
    localparam int OP_LOAD = 4;
    localparam int OP_FILL = 5;
    localparam int OP_WAIT_FILLED = 6;
    localparam int OP_NRS_CHECK = 7;
    localparam int OP_DROP = 8;
    localparam int OP_MODE = 9;
    localparam int OP_WAIT = 10;
    localparam int OP_EXPECT_FILLED = 11;
    localparam int OP_WAIT_IDLE = 12;
    localparam int OP_HOLD_SPACE = 13;
    localparam int OP_END = 15;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.34 clk = ~clk;

    // Meas command port
    logic          cmd_valid = 1'b0;
    logic [1:0]    cmd_op = 2'd0;
    logic [2:0]    cmd_b5 = 3'd0;
    logic [2:0]    cmd_b6 = 3'd0;
    logic [4:0]    cmd_slot = 5'd0;
    logic          cmd_complete = 1'b0;
    logic [15:0]   cmd_active = 16'd0;
    logic [15:0]   cmd_report_mask = 16'd0;
    logic [15:0]   cmd_next_active = 16'd0;
    logic          busy;
    logic [39:0]   metric;
    logic [35:0]   metric_s2;
    logic          metric_data;
    logic          metric_valid;
    logic          loop_valid;
    logic [15:0]   e_f;
    logic [15:0]   e_t;

    logic [143:0]  filled_pci;
    logic [47:0]   vshift_all;

    logic          bin_rd_en;
    logic [2:0]    bin_rd_buf;
    logic [6:0]    bin_rd_idx;
    logic          bin_rd_ready = 1'b1;
    logic [31:0]   bin_rd_data = 32'd0;

    logic          meas_nrs_en;
    logic [3:0]    meas_nrs_cell;
    logic [4:0]    meas_nrs_slot;
    logic          tb_nrs_en = 1'b0;
    logic [3:0]    tb_nrs_cell = 4'd0;
    logic [4:0]    tb_nrs_slot = 5'd0;
    logic [7:0]    nrs_rd_bits;

    logic          rpt_push;
    logic [31:0]   rpt_word;
    logic          rpt_space = 1'b1;

    // Nrs fill port
    logic          fill_req = 1'b0;
    logic [3:0]    fill_cell = 4'd0;
    logic [8:0]    fill_pci = 9'd0;
    logic          drop = 1'b0;
    logic [3:0]    drop_cell = 4'd0;
    logic [15:0]   filled;
    logic          fill_busy;

    meas_unit u_meas (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_b5          (cmd_b5),
        .cmd_b6          (cmd_b6),
        .cmd_slot        (cmd_slot),
        .cmd_complete    (cmd_complete),
        .cmd_active      (cmd_active),
        .cmd_report_mask (cmd_report_mask),
        .cmd_next_active (cmd_next_active),
        .busy            (busy),
        .metric          (metric),
        .metric_s2       (metric_s2),
        .metric_data     (metric_data),
        .metric_valid    (metric_valid),
        .loop_valid      (loop_valid),
        .e_f             (e_f),
        .e_t             (e_t),
        .filled_pci      (filled_pci),
        .vshift_all      (vshift_all),
        .bin_rd_en       (bin_rd_en),
        .bin_rd_buf      (bin_rd_buf),
        .bin_rd_idx      (bin_rd_idx),
        .bin_rd_ready    (bin_rd_ready),
        .bin_rd_data     (bin_rd_data),
        .nrs_rd_en       (meas_nrs_en),
        .nrs_rd_cell     (meas_nrs_cell),
        .nrs_rd_slot     (meas_nrs_slot),
        .nrs_rd_bits     (nrs_rd_bits),
        .rpt_push        (rpt_push),
        .rpt_word        (rpt_word),
        .rpt_space       (rpt_space)
    );

    nrs_unit u_nrs (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .fill_req   (fill_req),
        .fill_cell  (fill_cell),
        .fill_pci   (fill_pci),
        .drop       (drop),
        .drop_cell  (drop_cell),
        .filled     (filled),
        .fill_busy  (fill_busy),
        .vshift_all (vshift_all),
        .filled_pci (filled_pci),
        .rd_en      (meas_nrs_en | tb_nrs_en),
        .rd_cell    (tb_nrs_en ? tb_nrs_cell : meas_nrs_cell),
        .rd_slot    (tb_nrs_en ? tb_nrs_slot : meas_nrs_slot),
        .rd_bits    (nrs_rd_bits)
    );

    // Bin port model: random ready, data exactly two cycles after a taken request
    logic [31:0] bin_memory [8][128];
    int          mode = 0;
    logic        hold_space = 1'b0;
    logic        bin_taken_d1 = 1'b0;
    logic [2:0]  bin_buf_d1 = 3'd0;
    logic [6:0]  bin_idx_d1 = 7'd0;
    longint      cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        bin_taken_d1 <= bin_rd_en && bin_rd_ready;
        bin_buf_d1 <= bin_rd_buf;
        bin_idx_d1 <= bin_rd_idx;
        bin_rd_data <= bin_taken_d1 ? bin_memory[bin_buf_d1][bin_idx_d1] : $urandom;
        bin_rd_ready <= (mode == 2) ? ($urandom % 4 != 0) : 1'b1;
        rpt_space <= hold_space ? 1'b0 : (mode == 2) ? ($urandom % 3 != 0) : 1'b1;
    end

    // Lookups from the bench must not meet the measurement unit
    always @(posedge clk) begin
        if (tb_nrs_en && meas_nrs_en) begin
            $error("bench lookup met a measurement lookup");
        end
        if (rpt_push && !rpt_space) begin
            $error("report push without space");
        end
    end

    // Expected events
    logic [43:0] expected [EVENTS];
    logic [31:0] counts [2];
    int          event_index = 0;
    int          mismatches = 0;
    int          expected_events;

    task automatic check_event(input logic [3:0] kind, input logic [39:0] value);
        if (event_index >= expected_events) begin
            $error("unexpected event %0d value %010h at cycle %0d", kind, value, cycle);
            mismatches++;
        end else if (expected[event_index] != {kind, value}) begin
            $error("event %0d: got %0d %010h, expected %0d %010h at cycle %0d", event_index, kind, value,
                   expected[event_index][43:40], expected[event_index][39:0], cycle);
            mismatches++;
        end
        event_index++;
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (rpt_push) begin
                check_event(4'd1, {8'd0, rpt_word});
            end
            if (loop_valid) begin
                check_event(4'd2, {8'd0, e_f, e_t});
            end
            if (metric_valid) begin
                check_event(4'd3, metric);
                check_event(4'd4, {4'd0, metric_s2});
                check_event(4'd5, {39'd0, metric_data});
            end
        end
    end

    // Command lengths, from cmd_valid to the first cycle with busy low
    longint command_start = 0;
    int     command_op = 0;
    int     command_cells = 0;
    int     command_mode = 0;
    logic   busy_d1 = 1'b0;
    int     longest [4] = '{0, 0, 0, 0};
    int     limit_errors = 0;

    always @(posedge clk) begin
        busy_d1 <= busy;
        if (cmd_valid && !busy) begin
            command_start <= cycle;
            command_op <= cmd_op;
            command_mode <= mode;
            command_cells <= (cmd_op == 2'd2) ? $countones(cmd_report_mask) : $countones(cmd_active);
        end
        if (busy_d1 && !busy) begin
            if (cycle - command_start > longest[command_op]) begin
                longest[command_op] = int'(cycle - command_start);
            end
            if (command_mode == 1) begin
                $display("FIGURE meas_op%0d_cells%0d_cycles %0d", command_op, command_cells, cycle - command_start);
                if (command_op == 0 && command_cells == 16 && cycle - command_start >= 5000) begin
                    $error("SLOT with 16 cells took %0d cycles", cycle - command_start);
                    limit_errors++;
                end
                // 44 bin reads at one a cycle, and 20 cycles for the read and multiplier pipeline
                if (command_op == 3 && cycle - command_start >= 64) begin
                    $error("SEARCH_METRIC took %0d cycles", cycle - command_start);
                    limit_errors++;
                end
                if (command_op == 2 && command_cells == 16 && cycle - command_start >= 300) begin
                    $error("REPORT with 16 cells took %0d cycles", cycle - command_start);
                    limit_errors++;
                end
            end
        end
    end

    // Bin reads of each search metric: 24 carrier bins, 4 NRS bins and 16 leakage bins
    int search_reads = 0;
    int read_errors = 0;

    always @(posedge clk) begin
        if (cmd_valid && !busy) begin
            search_reads <= 0;
        end else if (bin_rd_en && bin_rd_ready) begin
            search_reads <= search_reads + 1;
        end
        if (busy_d1 && !busy && command_op == 3 && search_reads != 44) begin
            $error("SEARCH_METRIC read %0d bins, expected 44, at cycle %0d", search_reads, cycle);
            read_errors++;
        end
    end

    // Stimulus
    logic [31:0] stim [STIM_WORDS];
    int          pos = 0;
    string       case_dir;

    function automatic logic [31:0] next_word();
        next_word = stim[pos];
        pos++;
    endfunction

    task automatic wait_idle();
        while (busy || cmd_valid) begin
            @(posedge clk);
        end
    endtask

    task automatic issue(input logic [1:0] op, input logic [31:0] slot_word, input logic [15:0] active,
                         input logic [15:0] mask, input logic [15:0] next_active, input logic complete);
        wait_idle();
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_op = op;
        cmd_b5 = slot_word[18:16];
        cmd_b6 = slot_word[14:12];
        cmd_slot = slot_word[4:0];
        cmd_active = active;
        cmd_report_mask = mask;
        cmd_next_active = next_active;
        cmd_complete = complete;
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd_op = 2'($urandom);
        cmd_active = 16'($urandom);
        cmd_report_mask = 16'($urandom);
        cmd_next_active = 16'($urandom);
    endtask

    int          errors_other = 0;
    logic [31:0] word;
    logic [31:0] arg [3];
    longint      wait_start;
    logic [7:0]  got_bits;
    int          seed;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "no +case=DIR given");
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int k = 0; k < EVENTS; k++) begin
            expected[k] = 44'hf_ffff_ffff_ff;
        end
        counts[0] = 32'd0;
        counts[1] = 32'd0;
        $readmemh({case_dir, "/stim.hex"}, stim);
        $readmemh({case_dir, "/expected.hex"}, expected);
        $readmemh({case_dir, "/counts.hex"}, counts);
        expected_events = int'(counts[1]);
        if (counts[0] == 32'd0) begin
            $fatal(1, "stimulus not read from %s", case_dir);
        end
        if (counts[0] > STIM_WORDS || counts[1] > EVENTS) begin
            $fatal(1, "%0d stimulus words and %0d events do not fit in %0d and %0d", counts[0], counts[1],
                   STIM_WORDS, EVENTS);
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        forever begin
            word = next_word();
            case (int'(word[31:28]))
                OP_SLOT: begin
                    arg[0] = next_word();
                    arg[1] = next_word();
                    issue(2'd0, arg[0], arg[1][15:0], 16'd0, 16'd0, 1'b0);
                end
                OP_SUBFRAME_END: begin
                    arg[0] = next_word();
                    arg[1] = next_word();
                    issue(2'd1, 32'd0, arg[1][15:0], 16'd0, 16'd0, arg[0][0]);
                end
                OP_REPORT: begin
                    arg[0] = next_word();
                    arg[1] = next_word();
                    arg[2] = next_word();
                    issue(2'd2, 32'd0, arg[0][15:0], arg[1][15:0], arg[2][15:0], 1'b0);
                end
                OP_SEARCH: begin
                    arg[0] = next_word();
                    issue(2'd3, arg[0], 16'd0, 16'd0, 16'd0, 1'b0);
                end
                OP_LOAD: begin
                    arg[0] = next_word();
                    wait_idle();
                    for (int i = 0; i < 128; i++) begin
                        bin_memory[arg[0][2:0]][i] = next_word();
                    end
                end
                OP_FILL: begin
                    arg[0] = next_word();
                    @(negedge clk);
                    fill_req = 1'b1;
                    fill_cell = arg[0][15:12];
                    fill_pci = arg[0][8:0];
                    @(negedge clk);
                    fill_req = 1'b0;
                end
                OP_DROP: begin
                    arg[0] = next_word();
                    @(negedge clk);
                    drop = 1'b1;
                    drop_cell = arg[0][3:0];
                    @(negedge clk);
                    drop = 1'b0;
                end
                OP_WAIT_FILLED: begin
                    arg[0] = next_word();
                    wait_start = cycle;
                    while ((filled & arg[0][15:0]) != arg[0][15:0]) begin
                        @(posedge clk);
                        if (cycle - wait_start > 20000) begin
                            $fatal(1, "cells %04h never filled", arg[0][15:0] & ~filled);
                        end
                    end
                    $display("FIGURE nrs_fill_cells%0d_cycles %0d", $countones(arg[0][15:0]), cycle - wait_start);
                    if (arg[0][15:0] == 16'h0001 && cycle - wait_start > 1000) begin
                        $error("one fill took %0d cycles", cycle - wait_start);
                        limit_errors++;
                    end
                end
                OP_NRS_CHECK: begin
                    arg[0] = next_word();
                    arg[1] = next_word();
                    arg[2] = next_word();
                    wait_idle();
                    @(negedge clk);
                    tb_nrs_en = 1'b1;
                    tb_nrs_cell = arg[0][3:0];
                    tb_nrs_slot = arg[1][4:0];
                    @(negedge clk);
                    tb_nrs_en = 1'b0;
                    @(negedge clk);
                    got_bits = nrs_rd_bits;
                    if (got_bits !== arg[2][7:0]) begin
                        $error("NRS cell %0d slot %0d: got %02h, expected %02h", arg[0], arg[1], got_bits, arg[2][7:0]);
                        errors_other++;
                    end
                end
                OP_MODE: begin
                    arg[0] = next_word();
                    wait_idle();
                    mode = int'(arg[0]);
                end
                OP_WAIT: begin
                    arg[0] = next_word();
                    repeat (arg[0]) @(posedge clk);
                end
                OP_EXPECT_FILLED: begin
                    arg[0] = next_word();
                    @(negedge clk);
                    if (filled !== arg[0][15:0]) begin
                        $error("filled %04h, expected %04h", filled, arg[0][15:0]);
                        errors_other++;
                    end
                end
                OP_WAIT_IDLE: begin
                    wait_idle();
                end
                OP_HOLD_SPACE: begin
                    arg[0] = next_word();
                    hold_space = arg[0][0];
                end
                OP_END: begin
                    wait_idle();
                    repeat (20) @(posedge clk);
                    break;
                end
                default: begin
                    $fatal(1, "bad stimulus word %08h at %0d", word, pos - 1);
                end
            endcase
        end

        if (event_index != expected_events) begin
            $error("%0d events seen, %0d expected", event_index, expected_events);
            mismatches++;
        end
        $display("FIGURE meas_longest_slot %0d", longest[0]);
        $display("FIGURE meas_longest_subframe_end %0d", longest[1]);
        $display("FIGURE meas_longest_report %0d", longest[2]);
        $display("FIGURE meas_longest_search_metric %0d", longest[3]);
        if (mismatches == 0 && errors_other == 0 && limit_errors == 0 && read_errors == 0) begin
            $display("PASS: %0d events compared, %0d stimulus words", event_index, pos);
        end else begin
            $error("FAIL: %0d mismatches, %0d other errors, %0d limit errors, %0d read count errors", mismatches,
                   errors_other, limit_errors, read_errors);
        end
        $finish;
    end

    // Watchdog
    always @(posedge clk) begin
        if (cycle > 64'd20_000_000) begin
            $fatal(1, "watchdog at cycle %0d", cycle);
        end
    end

endmodule
