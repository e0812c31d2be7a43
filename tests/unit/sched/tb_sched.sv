// Unit testbench of the scheduler with behavioural stand-ins for the other units

module tb_sched;

    localparam int MAX_SAMPLES = 1 << 19;
    localparam int TRANSFORM_CYCLES = 340;
    localparam int SAMPLE_GAP = 58;
    localparam int SEARCH_LIMIT = 55000;
    localparam logic [35:0] METRIC_TOP = 36'hF_0000_0000;
    localparam logic signed [39:0] DIFFERENCE_TOP = 40'sh08_0000_0000;
    localparam int HALF_ABS_RANGE = 1 << 23;
    localparam int STATE_IDLE = 0;
    localparam int STATE_SEARCH = 1;
    localparam int STATE_TRACK = 2;
    localparam int OP_SLOT = 0;
    localparam int OP_SUBFRAME_END = 1;
    localparam int OP_REPORT = 2;
    localparam int OP_SEARCH_METRIC = 3;

    // clock and reset
    logic clk;
    logic rst_n;
    logic scan_en;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // unit ports
    logic        dsp_wake;
    logic [23:0] dsp_sleep_count;
    logic [23:0] rf_freq_word;
    logic [15:0] rf_timing_adjust;
    logic        rf_timing_adjust_valid;
    logic        cfg_track_en;
    logic        cfg_loop_en;
    logic        cfg_report_en;
    logic [3:0]  cfg_kf;
    logic [3:0]  cfg_kt;
    logic [3:0]  cfg_kc;
    logic [3:0]  cfg_report_interval;
    logic [23:0] cfg_freq_init;
    logic [15:0] cfg_cell_en;
    logic [15:0] filled;
    logic        accept;
    logic [23:0] tb_abs;
    logic [4:0]  tb_slot;
    logic [9:0]  tb_spos;
    logic        tb_write;
    logic [23:0] freq_word;
    logic        nco_load;
    logic [23:0] nco_load_value;
    logic [23:0] nco_phase;
    logic        wr_event;
    logic [23:0] wr_abs;
    logic [4:0]  wr_slot;
    logic [9:0]  wr_spos;
    logic [8:0]  wr_addr;
    logic        fft_start;
    logic [8:0]  fft_start_addr;
    logic [2:0]  fft_buf;
    logic        fft_busy;
    logic        fft_done;
    logic [15:0] fft_cycles;
    logic        cmd_valid;
    logic [1:0]  cmd_op;
    logic [2:0]  cmd_b5;
    logic [2:0]  cmd_b6;
    logic [4:0]  cmd_slot;
    logic        cmd_complete;
    logic [15:0] cmd_active;
    logic [15:0] cmd_report_mask;
    logic [15:0] cmd_next_active;
    logic        meas_busy;
    logic signed [39:0] metric;
    logic [35:0] metric_s2;
    logic        metric_data;
    logic        metric_valid;
    logic        loop_valid;
    logic [15:0] e_f;
    logic [15:0] e_t;
    logic        srch_push;
    logic [31:0] srch_word;
    logic        rpt_space;
    logic [1:0]  stat_state;
    logic [7:0]  stat_search_offset;
    logic [7:0]  stat_overruns;
    logic [15:0] stat_xform_max;
    logic [7:0]  stat_searches;

    sched_unit dut (.*);

    // errors
    int errors;
    int checks;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    task automatic expect_equal(input longint actual, input longint expected, input string what);
        checks++;
        if (actual != expected) begin
            fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
        end
    endtask

    // test selection and stand-in timing
    string test_name;
    bit    break_check;
    int    gap_base;
    int    transform_length;
    bit    long_search;

    // loop reference
    logic [15:0] loop_errors [0:127];
    logic [23:0] loop_expect [0:127];
    int          loop_index;

    // Metric shapes of each search, for |S|^2 (A) and for |S|^2 - 16 L (B): 0 one peak, 1 two
    // equal peaks, 2 flat, and for B 3 one peak below 0. B falls off faster than A, so that
    // far offsets go below 0 and a compare without sign would pick them.
    int peak_kind [0:15];
    int peak_first [0:15];
    int peak_second [0:15];
    int difference_kind [0:15];
    int difference_first [0:15];
    int difference_second [0:15];

    // data flag at the first peak of A; every other window carries the opposite flag
    bit data_at_peak [0:15];

    function automatic int distance_of(input int kind, input int first, input int second, input int offset);
        int distance;
        int other;
        distance = (offset - first) * (offset - first);
        if (kind == 1) begin
            other = (offset - second) * (offset - second);
            if (other < distance) begin
                distance = other;
            end
        end
        if (kind == 2) begin
            distance = 0;
        end
        return distance;
    endfunction

    function automatic logic [35:0] metric_of(input int search, input int offset);
        return METRIC_TOP - 36'(distance_of(peak_kind[search], peak_first[search], peak_second[search], offset)) * 36'd1000003;
    endfunction

    function automatic logic signed [39:0] difference_of(input int search, input int offset);
        logic signed [39:0] top;
        top = (difference_kind[search] == 3) ? -40'sd5000 : DIFFERENCE_TOP;
        return top - 40'(distance_of(difference_kind[search], difference_first[search], difference_second[search], offset)) * 40'sd20000003;
    endfunction

    function automatic bit data_of(input int search, input int offset);
        int first;
        first = peak_first[search];
        if (peak_kind[search] == 1 && peak_second[search] < first) begin
            first = peak_second[search];
        end
        if (peak_kind[search] == 2) begin
            first = -32;
        end
        return (offset == first) ? data_at_peak[search] : !data_at_peak[search];
    endfunction

    // With data at the window of the largest A the search takes the largest B, else the largest
    // A; the lower offset wins a tie of either.
    function automatic int best_power_offset(input int search);
        int best;
        best = -32;
        for (int offset = -31; offset <= 31; offset++) begin
            if (metric_of(search, offset) > metric_of(search, best)) begin
                best = offset;
            end
        end
        return best;
    endfunction

    function automatic int best_difference_offset(input int search);
        int best;
        best = -32;
        for (int offset = -31; offset <= 31; offset++) begin
            if (difference_of(search, offset) > difference_of(search, best)) begin
                best = offset;
            end
        end
        return best;
    endfunction

    function automatic int expected_peak(input int search);
        if (data_of(search, best_power_offset(search))) begin
            return best_difference_offset(search);
        end
        return best_power_offset(search);
    endfunction

    function automatic logic [31:0] expected_metric_word(input int search);
        logic signed [39:0] chosen;
        if (data_of(search, best_power_offset(search))) begin
            chosen = difference_of(search, best_difference_offset(search));
        end else begin
            chosen = 40'(metric_of(search, best_power_offset(search)));
        end
        return (chosen > 0) ? chosen[35:4] : 32'd0;
    endfunction

    // sample source and NCO
    bit          samples_on;
    int          gap_left;
    logic [15:0] lfsr;
    logic [23:0] fe_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b0;
            gap_left <= 60;
            lfsr <= 16'hace1;
        end else begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            accept <= 1'b0;
            if (samples_on) begin
                if (gap_left <= 1) begin
                    accept <= 1'b1;
                    gap_left <= gap_base + int'(lfsr % 16'd5);
                end else begin
                    gap_left <= gap_left - 1;
                end
            end else if (gap_left < 60) begin
                gap_left <= gap_left + 1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_phase <= 24'd0;
        end else if (nco_load) begin
            fe_phase <= nco_load_value;
        end else if (accept) begin
            fe_phase <= fe_phase + freq_word;
        end
    end

    assign nco_phase = fe_phase;
    assign rpt_space = lfsr[3] | lfsr[7];

    // sample records, kept for the last MAX_SAMPLES samples
    logic [23:0] rec_phase [MAX_SAMPLES];
    logic [23:0] rec_word [MAX_SAMPLES];
    logic [23:0] rec_abs [MAX_SAMPLES];
    int          rec_fpos [MAX_SAMPLES];
    logic        rec_write [MAX_SAMPLES];
    int          sample_count;
    int          recorded_count;
    bit          accept_seen;

    function automatic int record_index(input int k);
        return k % MAX_SAMPLES;
    endfunction

    // ring stand-in
    localparam int RING_DELAY = 5;
    int ring_index [512];
    int ring_pipe [RING_DELAY];
    int wr_sample;

    // transform stand-in
    int transform_left;
    int transform_window [8];
    int transform_serial;

    // measurement stand-in
    int          meas_left;
    int          meas_op;
    int          meas_metric_offset;
    int          meas_loop;
    int          long_report_number;
    int          long_report_cycles;
    int          report_count;

    // expected behaviour
    int          bench_state;
    bit          track_previous;
    int          transform_max;
    bit          restart_due;
    // sample number, not abs, so that the window checks hold for any length of tracking
    int          valid_from_bench;
    logic [23:0] word_expected;

    // wake jumps
    bit          jump_due;
    bit          jump_deferred;
    bit          jump_released;
    logic [23:0] jump_phase;
    longint      jump_total;
    int          jump_fpos;
    int          jump_sample;
    bit          jump_rearm;

    // search
    int          search_number;
    int          search_phase;
    int          search_slot;
    int          transforms_seen;
    int          metrics_seen;
    int          search_longest;
    int          buffer_pending [8];
    int          previous_b5;
    logic [31:0] report_words [4];
    int          report_words_seen;
    bit          report_complete;
    int          search_peak;

    // search figures: cycle numbers of the pause and the last metric, searches since a wake
    longint      cycle_number;
    longint      pause_cycle;
    longint      result_cycle;
    int          searches_since_wake;
    int          report_search_count;
    bit          wake_previous;

    localparam int SEARCH_NONE = 0;
    localparam int SEARCH_ARMED = 1;
    localparam int SEARCH_COLLECT = 2;
    localparam int SEARCH_PAUSED = 3;

    // tracking
    typedef struct {
        int          op;
        int          slot;
        bit          complete;
        bit          boundary;
        logic [23:0] anchor;
    } command_t;

    typedef struct {
        int buffer;
        int addr;
        int slot;
        int spos;
    } transform_t;

    typedef struct {
        logic [23:0] target;
        logic [23:0] word;
        logic [15:0] adjust;
    } update_t;

    command_t    commands_due [$];
    transform_t  transforms_due [$];
    update_t     updates_due [$];
    bit          slot_tracked;
    int          tracked_slot;
    bit          even_tracked;
    int          complete_count;
    int          overruns_expected;
    logic [15:0] active_bench;
    int          slots_tracked;
    int          slots_tracked_late;
    int          reports_seen;
    int          updates_seen;
    int          loop_valid_count;
    int          load_on_accept;

    function automatic int fpos_of(input logic [4:0] slot, input logic [9:0] spos);
        return int'(slot) * 960 + int'(spos);
    endfunction

    function automatic int wrap_fpos(input int value);
        int result;
        result = value % 19200;
        if (result < 0) begin
            result += 19200;
        end
        return result;
    endfunction

    // search arming
    task automatic arm_search(input int from_sample);
        search_phase = SEARCH_ARMED;
        valid_from_bench = from_sample;
        bench_state = STATE_SEARCH;
        commands_due.delete();
        transforms_due.delete();
    endtask

    // numbering checks of one sample, one cycle after its accept
    task automatic check_sample(input int k);
        int          fpos_expected;
        logic [23:0] phase_expected;
        logic [23:0] phase_delta;
        int          fpos_delta;
        bit          resume_here;

        rec_abs[record_index(k)] = tb_abs;
        rec_fpos[record_index(k)] = fpos_of(tb_slot, tb_spos);
        rec_write[record_index(k)] = tb_write;
        recorded_count = k + 1;

        if (restart_due) begin
            restart_due = 0;
            expect_equal(tb_abs, 0, "abs after tracking start");
            expect_equal(rec_fpos[record_index(k)], 0, "fpos after tracking start");
            expect_equal(rec_phase[record_index(k)], 0, "phase after tracking start");
            expect_equal(tb_write, 1, "write after tracking start");
        end else if (k > 0) begin
            fpos_expected = wrap_fpos(rec_fpos[record_index(k - 1)] + 1);
            phase_expected = rec_phase[record_index(k - 1)] + rec_word[record_index(k - 1)];
            phase_delta = rec_phase[record_index(k)] - phase_expected;
            fpos_delta = wrap_fpos(rec_fpos[record_index(k)] - fpos_expected);
            expect_equal(tb_abs, 24'(rec_abs[record_index(k - 1)] + 24'd1), "abs continuity");
            resume_here = (search_phase == SEARCH_PAUSED) && tb_write;

            if (resume_here) begin
                // resume: first old position 0 after the result, renumbered by -d
                expect_equal(report_complete, 1, "resume after the search report");
                expect_equal(fpos_expected % 960, 0, "resume at old slot position 0");
                expect_equal(fpos_delta, wrap_fpos(-search_peak), "renumber by -d_best");
                expect_equal(phase_delta, 0, "no phase jump at resume");
                search_phase = SEARCH_NONE;
                valid_from_bench = k;
                bench_state = STATE_TRACK;
                complete_count = 0;
                slot_tracked = 0;
                even_tracked = 0;
                commands_due.push_back('{op: OP_REPORT, slot: 0, complete: 0, boundary: 1, anchor: 24'd0});
                expect_equal(dut.u_timebase.valid_from, tb_abs, "valid_from at resume");
                if (jump_deferred) begin
                    jump_released = 1;
                end
            end else if (jump_due && (!jump_deferred || jump_released) && (phase_delta != 0 || fpos_delta != 0 || !jump_deferred)) begin
                jump_due = 0;
                jump_deferred = 0;
                jump_released = 0;
                expect_equal(phase_delta, 24'(rec_word[record_index(k - 1)] * jump_phase), "wake phase jump fw*S");
                expect_equal(fpos_delta, jump_fpos, "wake fpos jump S mod 19200");
                expect_equal(dut.u_timebase.valid_from, tb_abs, "valid_from after wake");
                if (jump_rearm) begin
                    arm_search(k);
                end
            end else begin
                expect_equal(phase_delta, 0, $sformatf("phase continuity at sample %0d", k));
                expect_equal(fpos_delta, 0, $sformatf("fpos continuity at sample %0d", k));
            end
        end

        // write pattern of the search
        case (search_phase)
            SEARCH_ARMED: begin
                expect_equal(tb_write, 1, "write while armed");
                if (tb_spos == 663 && filled[0] && k >= valid_from_bench) begin
                    search_phase = SEARCH_COLLECT;
                    search_slot = int'(tb_slot);
                end
            end
            SEARCH_COLLECT: begin
                expect_equal(tb_write, 1, "write while collecting");
                if (tb_spos == 30) begin
                    expect_equal(tb_slot, (search_slot + 1) % 20, "last collected sample in slot n+1");
                    search_phase = SEARCH_PAUSED;
                    pause_cycle = cycle_number - 1;
                    transforms_seen = 0;
                    metrics_seen = 0;
                    search_longest = 0;
                    report_words_seen = 0;
                    report_complete = 0;
                    search_peak = expected_peak(search_number);
                    previous_b5 = -1;
                    for (int b = 0; b < 8; b++) begin
                        buffer_pending[b] = 0;
                    end
                end
            end
            SEARCH_PAUSED: begin
                // a written sample here is the resume, checked above
            end
            default: begin
                if (k > 0 && !resume_here_flag(k)) begin
                    expect_equal(tb_write, 1, "write outside a search");
                end
            end
        endcase
    endtask

    function automatic bit resume_here_flag(input int k);
        return (k > 0) && !rec_write[record_index(k - 1)] && rec_write[record_index(k)];
    endfunction

    // window of a transform start: 128 consecutive written samples
    function automatic int window_start_sample(input int addr);
        int first;
        first = ring_index[addr];
        for (int n = 1; n < 128; n++) begin
            if (ring_index[(addr + n) % 512] != first + n) begin
                return -1;
            end
        end
        return first;
    endfunction

    // tracking events
    task automatic tracking_event();
        logic [8:0]  window_addr;
        bit          window_ok;
        bit          free;
        bit          complete;

        window_addr = wr_addr - 9'd127;
        window_ok = wr_sample - 127 >= valid_from_bench;
        free = !fft_start && !fft_busy && !cmd_valid && !meas_busy && commands_due.size() == 0 && transforms_due.size() == 0;

        if (wr_spos == 10'd822) begin
            if (window_ok && free) begin
                slot_tracked = 1;
                tracked_slot = int'(wr_slot);
                transforms_due.push_back('{buffer: 0, addr: int'(window_addr), slot: int'(wr_slot), spos: 695});
            end else begin
                slot_tracked = 0;
                if (window_ok) begin
                    overruns_expected++;
                end
            end
        end

        if (wr_spos == 10'd959) begin
            if (slot_tracked) begin
                transforms_due.push_back('{buffer: 1, addr: int'(window_addr), slot: int'(wr_slot), spos: 832});
                commands_due.push_back('{op: OP_SLOT, slot: tracked_slot, complete: 0, boundary: 0, anchor: 24'd0});
            end
            if (wr_slot[0]) begin
                complete = even_tracked && slot_tracked;
                commands_due.push_back('{op: OP_SUBFRAME_END, slot: int'(wr_slot), complete: complete, boundary: 0, anchor: wr_abs});
                if (complete) begin
                    complete_count++;
                    if (complete_count >= int'(cfg_report_interval) + 1) begin
                        complete_count = 0;
                        commands_due.push_back('{op: OP_REPORT, slot: 0, complete: 0, boundary: 0, anchor: 24'd0});
                    end
                end
                even_tracked = 0;
            end else begin
                even_tracked = slot_tracked;
            end
            slot_tracked = 0;
        end
    endtask

    // transform start
    task automatic check_transform();
        int first;
        int offset;
        int symbol;
        transform_t due;

        first = window_start_sample(int'(fft_start_addr));
        if (first < 0) begin
            fail($sformatf("transform window at %0d is not 128 consecutive written samples", fft_start_addr));
            return;
        end
        transform_window[fft_buf] = first;

        if (bench_state == STATE_SEARCH) begin
            expect_equal(search_phase, SEARCH_PAUSED, "search transform only after the pause");
            offset = transforms_seen / 2 - 32;
            symbol = transforms_seen % 2;
            expect_equal(rec_fpos[record_index(first)], search_slot * 960 + (symbol ? 832 : 695) + offset, $sformatf("search transform %0d window", transforms_seen));
            if (symbol == 0) begin
                checks++;
                if (fft_buf == 3'd0 || fft_buf == 3'd1 || fft_buf[0]) begin
                    fail($sformatf("search symbol-5 buffer %0d", fft_buf));
                end
                previous_b5 = int'(fft_buf);
            end else begin
                expect_equal(fft_buf, previous_b5 + 1, "search symbol-6 buffer");
            end
            if (buffer_pending[fft_buf] != 0) begin
                fail($sformatf("buffer %0d overwritten before its metric", fft_buf));
            end
            buffer_pending[fft_buf] = 1;
            transforms_seen++;
        end else if (bench_state == STATE_TRACK) begin
            if (transforms_due.size() == 0) begin
                fail("unexpected tracking transform");
                return;
            end
            due = transforms_due.pop_front();
            expect_equal(fft_buf, due.buffer, "tracking transform buffer");
            expect_equal(fft_start_addr, due.addr, "tracking transform start address");
            expect_equal(rec_fpos[record_index(first)], due.slot * 960 + due.spos, "tracking window position");
        end else begin
            fail("transform started while idle");
        end
    endtask

    // measurement command
    task automatic check_command();
        command_t due;
        int       first5;
        int       first6;
        int       offset;

        if (cmd_op == 2'(OP_SEARCH_METRIC)) begin
            checks++;
            if (bench_state != STATE_SEARCH) begin
                fail("search metric outside a search");
            end
            first5 = transform_window[cmd_b5];
            first6 = transform_window[cmd_b6];
            offset = rec_fpos[record_index(first5)] - search_slot * 960 - 695;
            expect_equal(cmd_slot, search_slot, "search metric slot");
            expect_equal(offset, metrics_seen - 32, "search metric order");
            expect_equal(rec_fpos[record_index(first6)], search_slot * 960 + 832 + offset, "search metric symbol-6 window");
            expect_equal(cmd_b6, cmd_b5 + 3'd1, "search metric buffers");
            expect_equal(cmd_active, 16'h0001, "search metric cells");
            meas_metric_offset = offset;
            // a few slow metrics make the search wait for a buffer pair
            meas_left = (metrics_seen % 16 == 5) ? 1500 : 150 + (metrics_seen % 7) * 20;
            return;
        end

        if (commands_due.size() == 0) begin
            fail($sformatf("unexpected command op %0d slot %0d", cmd_op, cmd_slot));
            meas_left = 100;
            return;
        end
        due = commands_due.pop_front();
        expect_equal(cmd_op, due.op, "command order");
        meas_left = 120;
        case (due.op)
            OP_SLOT: begin
                expect_equal(cmd_slot, due.slot, "SLOT number");
                expect_equal(cmd_b5, 0, "SLOT b5");
                expect_equal(cmd_b6, 1, "SLOT b6");
                expect_equal(cmd_active, active_bench & filled, "SLOT active cells");
                slots_tracked++;
                if (sample_count - valid_from_bench > HALF_ABS_RANGE) begin
                    slots_tracked_late++;
                end
                meas_left = 300;
            end
            OP_SUBFRAME_END: begin
                expect_equal(cmd_slot, due.slot, "SUBFRAME_END slot");
                expect_equal(cmd_complete, due.complete, $sformatf("SUBFRAME_END complete of slot %0d", due.slot));
                meas_loop = due.complete;
                meas_left = 200;
                if (due.complete) begin
                    updates_due.push_back('{target: due.anchor + 24'd480, word: 24'd0, adjust: 16'd0});
                end
            end
            OP_REPORT: begin
                if (due.boundary || !cfg_report_en) begin
                    expect_equal(cmd_report_mask, 0, "REPORT mask at the search boundary");
                end else begin
                    expect_equal(cmd_report_mask, active_bench & filled, "REPORT mask");
                end
                expect_equal(cmd_next_active, cfg_cell_en & filled, "REPORT next active");
                active_bench = cfg_cell_en & filled;
                report_count++;
                reports_seen++;
                meas_left = (report_count == long_report_number) ? long_report_cycles : 250;
            end
            default: begin
            end
        endcase
        meas_op = due.op;
    endtask

    // search report word
    task automatic check_report_word();
        logic [31:0] word0;
        logic [7:0]  offset_code;
        checks++;
        if (!rpt_space) begin
            fail("search push without space");
        end
        if (report_words_seen == 0) begin
            report_search_count = (searches_since_wake < 15) ? searches_since_wake + 1 : 15;
        end
        if (report_words_seen < 4) begin
            report_words[report_words_seen] = srch_word;
        end
        report_words_seen++;
        if (report_words_seen == 4) begin
            word0 = {4'h2, 4'(report_search_count), 8'(break_check ? search_peak + 1 : search_peak), 8'd64, 3'd0,
                     5'(search_slot)};
            expect_equal(report_words[0], word0, "search report word 0");
            expect_equal(report_words[1], expected_metric_word(search_number), "search report word 1");
            expect_equal(report_words[2], result_cycle - pause_cycle, "search report word 2, cycles from the pause");
            expect_equal(report_words[3], search_longest, "search report word 3");
            checks++;
            if (long_search) begin
                if (report_words[2] <= 65535) begin
                    fail($sformatf("search cycles %0d, a long search was expected", report_words[2]));
                end
            end else if (report_words[2] == 0 || report_words[2] > SEARCH_LIMIT) begin
                fail($sformatf("search cycles %0d outside 1..%0d", report_words[2], SEARCH_LIMIT));
            end
            expect_equal(transforms_seen, 128, "search transforms");
            expect_equal(metrics_seen, 64, "search metrics");
            $display("FIGURE search_%0d_cycles %0d offset %0d slot %0d", search_number, report_words[2], $signed(report_words[0][23:16]), search_slot);
            offset_code = 8'(search_peak);
            expect_equal(stat_search_offset, offset_code, "status search offset");
            expect_equal(stat_searches, 8'(search_number + 1), "status search count");
            report_complete = 1;
            search_number++;
        end
    endtask

    // cycle monitor and stand-ins
    always @(posedge clk) begin
        if (rst_n) begin
            cycle_number++;

            // accepted sample
            if (accept_seen) begin
                check_sample(sample_count - 1);
            end
            accept_seen = accept;
            if (accept) begin
                rec_phase[record_index(sample_count)] = fe_phase;
                rec_word[record_index(sample_count)] = freq_word;
                expect_equal(freq_word, word_expected, $sformatf("frequency word of sample %0d", sample_count));
                sample_count++;
            end

            // ring write events
            wr_event <= 1'b0;
            if (ring_pipe[RING_DELAY - 1] >= 0 && rec_write[record_index(ring_pipe[RING_DELAY - 1])]) begin
                wr_event <= 1'b1;
                wr_abs <= rec_abs[record_index(ring_pipe[RING_DELAY - 1])];
                wr_slot <= 5'(rec_fpos[record_index(ring_pipe[RING_DELAY - 1])] / 960);
                wr_spos <= 10'(rec_fpos[record_index(ring_pipe[RING_DELAY - 1])] % 960);
                wr_addr <= rec_abs[record_index(ring_pipe[RING_DELAY - 1])][8:0];
                wr_sample <= ring_pipe[RING_DELAY - 1];
            end
            for (int stage = RING_DELAY - 1; stage > 0; stage--) begin
                ring_pipe[stage] = ring_pipe[stage - 1];
            end
            ring_pipe[0] = accept_seen ? sample_count - 1 : -1;
            if (wr_event) begin
                ring_index[wr_addr] = wr_sample;
                if (bench_state == STATE_TRACK) begin
                    expect_equal(stat_state, STATE_TRACK, "state while tracking");
                    tracking_event();
                end
            end

            // transform stand-in
            fft_done <= 1'b0;
            if (fft_start) begin
                if (fft_busy) begin
                    fail("transform start while busy");
                end
                check_transform();
                transform_serial++;
                transform_left = transform_length - 6 + transform_serial % 9;
                fft_cycles <= 16'(transform_left + 2);
                fft_busy <= 1'b1;
            end else if (transform_left > 0) begin
                transform_left--;
                if (transform_left == 0) begin
                    fft_done <= 1'b1;
                    if (int'(fft_cycles) > transform_max) begin
                        transform_max = int'(fft_cycles);
                    end
                    if (bench_state == STATE_SEARCH && int'(fft_cycles) > search_longest) begin
                        search_longest = int'(fft_cycles);
                    end
                end
            end else begin
                fft_busy <= 1'b0;
            end

            // measurement stand-in
            metric_valid <= 1'b0;
            loop_valid <= 1'b0;
            if (cmd_valid) begin
                if (meas_busy) begin
                    fail("command while the measurement is busy");
                end
                meas_loop = 0;
                meas_op = int'(cmd_op);
                check_command();
                meas_busy <= 1'b1;
            end else if (meas_left > 0) begin
                meas_left--;
                if (meas_left == 0) begin
                    meas_busy <= 1'b0;
                    if (meas_op == OP_SEARCH_METRIC) begin
                        metric_valid <= 1'b1;
                        metric <= difference_of(search_number, meas_metric_offset);
                        metric_s2 <= metric_of(search_number, meas_metric_offset);
                        metric_data <= data_of(search_number, meas_metric_offset);
                        buffer_pending[int'(cmd_b5)] = 0;
                        buffer_pending[int'(cmd_b6)] = 0;
                        metrics_seen++;
                        // the search takes the last metric at the next edge
                        if (metrics_seen == 64) begin
                            result_cycle = cycle_number + 1;
                        end
                    end
                    if (meas_op == OP_SUBFRAME_END && meas_loop) begin
                        loop_valid <= 1'b1;
                        e_f <= loop_errors[2 * loop_index];
                        e_t <= loop_errors[2 * loop_index + 1];
                        if (cfg_loop_en && updates_due.size() > 0) begin
                            updates_due[updates_due.size() - 1].word = loop_expect[2 * loop_index];
                            updates_due[updates_due.size() - 1].adjust = 16'(loop_expect[2 * loop_index + 1]);
                            loop_index++;
                        end else if (updates_due.size() > 0) begin
                            void'(updates_due.pop_back());
                        end
                        loop_valid_count++;
                    end
                end
            end

            // loop outputs
            if (rf_timing_adjust_valid) begin
                updates_seen++;
                if (updates_due.size() == 0) begin
                    fail("unexpected loop update");
                end else begin
                    expect_equal(rec_abs[record_index(recorded_count - 1)], updates_due[0].target - 24'd1, "loop update after sample A+479");
                    expect_equal(rf_freq_word, updates_due[0].word, "new frequency word");
                    expect_equal(rf_timing_adjust, updates_due[0].adjust, "timing adjust");
                    word_expected = updates_due[0].word;
                    void'(updates_due.pop_front());
                end
            end

            if (nco_load && accept) begin
                load_on_accept++;
            end

            // search report, and the count of searches since a wake, which a wake clears one edge
            // after the core takes it
            if (srch_push) begin
                check_report_word();
            end
            if (wake_previous) begin
                searches_since_wake = 0;
            end else if (srch_push && report_words_seen == 1) begin
                searches_since_wake = report_search_count;
            end
            wake_previous = dsp_wake;

            active_bench = active_bench & filled;

            // tracking start and stop, after this cycle's transfers
            if (cfg_track_en && !track_previous) begin
                restart_due = 1;
                word_expected = cfg_freq_init;
                search_phase = SEARCH_ARMED;
                valid_from_bench = sample_count;
                bench_state = STATE_SEARCH;
                commands_due.delete();
                transforms_due.delete();
                updates_due.delete();
            end
            if (!cfg_track_en && track_previous) begin
                bench_state = STATE_IDLE;
                search_phase = SEARCH_NONE;
                commands_due.delete();
                transforms_due.delete();
                updates_due.delete();
                if (jump_deferred) begin
                    jump_released = 1;
                end
            end
            track_previous = cfg_track_en;
        end
    end

    // scenario helpers
    task automatic wait_samples(input int count);
        int target;
        target = sample_count + count;
        while (sample_count < target) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_fpos(input int slot, input int spos);
        int seen;
        seen = recorded_count;
        forever begin
            @(posedge clk);
            if (recorded_count > seen) begin
                seen = recorded_count;
                if (rec_fpos[record_index(seen - 1)] == slot * 960 + spos) begin
                    break;
                end
            end
        end
    endtask

    task automatic wait_tracking_position(input int spos);
        int seen;
        seen = recorded_count;
        forever begin
            @(posedge clk);
            if (recorded_count > seen) begin
                seen = recorded_count;
                if (bench_state == STATE_TRACK && rec_fpos[record_index(seen - 1)] % 960 == spos && rec_fpos[record_index(seen - 1)] / 960 % 2 == 0) begin
                    break;
                end
            end
        end
    endtask

    task automatic wait_search_state(input int phase);
        while (search_phase != phase) begin
            @(posedge clk);
        end
    endtask

    // after an accept, stop the samples so that the next one comes after the wake
    task automatic quiet_samples();
        int seen;
        seen = sample_count;
        while (sample_count == seen) begin
            @(posedge clk);
        end
        @(posedge clk);
        samples_on = 0;
        repeat (4) @(posedge clk);
    endtask

    // configuration changes land well clear of an accept
    task automatic after_accept();
        int seen;
        seen = sample_count;
        while (sample_count == seen) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
    endtask

    task automatic tracking_start();
        after_accept();
        cfg_track_en <= 1'b1;
        repeat (2) @(posedge clk);
    endtask

    task automatic tracking_stop();
        after_accept();
        cfg_track_en <= 1'b0;
        repeat (2) @(posedge clk);
    endtask

    // stop a given number of cycles ahead of the next accept
    task automatic tracking_stop_before_accept(input int lead);
        @(posedge clk);
        while (gap_left != lead) begin
            @(posedge clk);
        end
        cfg_track_en <= 1'b0;
        repeat (2) @(posedge clk);
    endtask

    // wake with no samples around the strobe; the jump must be in place 64 cycles later
    task automatic wake_now(input logic [23:0] sleep);
        logic [23:0] phase_expected;
        quiet_samples();
        if (bench_state == STATE_TRACK) begin
            expect_equal(commands_due.size() + transforms_due.size(), 0, "no tracking work pending at the wake");
        end
        phase_expected = fe_phase + freq_word * sleep;
        dsp_wake <= 1'b1;
        dsp_sleep_count <= sleep;
        @(posedge clk);
        dsp_wake <= 1'b0;
        dsp_sleep_count <= 24'hx;
        repeat (64) @(posedge clk);
        expect_equal(fe_phase, phase_expected, $sformatf("phase 64 cycles after a wake of %0d", sleep));
        jump_due = 1;
        jump_deferred = 0;
        jump_phase = sleep;
        jump_total = longint'(sleep);
        jump_fpos = int'(sleep % 24'd19200);
        jump_rearm = cfg_track_en;
        if (cfg_track_en) begin
            bench_state = STATE_SEARCH;
            search_phase = SEARCH_NONE;
            commands_due.delete();
            transforms_due.delete();
        end
        samples_on = 1;
        wait_samples(2);
        expect_equal(jump_due, 0, "wake jump seen on the next sample");
    endtask

    // wake during a search; it must wait for the search to end
    task automatic wake_deferred(input logic [23:0] sleep);
        quiet_samples();
        dsp_wake <= 1'b1;
        dsp_sleep_count <= sleep;
        @(posedge clk);
        dsp_wake <= 1'b0;
        dsp_sleep_count <= 24'hx;
        // a second held wake adds its count to the first
        if (jump_due && jump_deferred) begin
            jump_phase = jump_phase + sleep;
            jump_total = jump_total + longint'(sleep);
        end else begin
            jump_phase = sleep;
            jump_total = longint'(sleep);
        end
        jump_due = 1;
        jump_deferred = 1;
        jump_released = 0;
        jump_fpos = int'(jump_total % 19200);
        jump_rearm = cfg_track_en;
        repeat (70) @(posedge clk);
        samples_on = 1;
    endtask

    task automatic finish_test();
        repeat (200) @(posedge clk);
        expect_equal(stat_overruns, overruns_expected > 255 ? 255 : overruns_expected, "overrun count");
        expect_equal(stat_xform_max, transform_max, "longest transform since reset");
        $display("SUMMARY %s: %0d samples, %0d searches, %0d tracked slots, %0d reports, %0d loop updates, %0d overruns, xform max %0d, %0d phase loads on an accept",
                 test_name, sample_count, search_number, slots_tracked, reports_seen, updates_seen, stat_overruns, stat_xform_max, load_on_accept);
        if (errors == 0) begin
            $display("PASS %s (%0d checks)", test_name, checks);
        end else begin
            $display("FAIL %s: %0d errors in %0d checks", test_name, errors, checks);
            $fatal(1, "test failed");
        end
        $finish;
    endtask

    // tracking with searches, loop updates, reports, overruns and wakes
    task automatic run_track();
        peak_kind[0] = 0;
        peak_first[0] = 7;
        peak_kind[1] = 0;
        peak_first[1] = -20;
        peak_kind[2] = 0;
        peak_first[2] = 31;
        peak_kind[3] = 2;
        peak_first[3] = 0;
        long_report_number = 3;
        long_report_cycles = 100000;

        cfg_report_interval <= 4'd1;
        // gains must match the loop reference that the run script writes
        cfg_kf <= 4'd1;
        cfg_kt <= 4'd3;
        cfg_kc <= 4'd0;
        cfg_freq_init <= 24'h123456;
        cfg_loop_en <= 1'b1;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h00ff;
        filled <= 16'h00fe;
        samples_on = 1;
        wait_samples(100);
        tracking_start();

        // cell 0 is filled after the position-663 sample of slot 0, so the search takes slot 1
        wait_fpos(0, 800);
        filled <= 16'h00ff;
        wait_search_state(SEARCH_PAUSED);
        expect_equal(search_slot, 1, "search slot after cell 0 fill");

        // tracking: a refilled cell leaves the active set until the next boundary
        wait_tracking_position(100);
        wait_samples(960 * 4);
        filled <= 16'h00f7;
        wait_samples(300);
        filled <= 16'h00ff;
        wait_samples(960 * 10);

        // wake while tracking, then a search with its own peak
        wait_tracking_position(300);
        wake_now(24'd123456);
        wait_tracking_position(300);
        wait_samples(960 * 4);

        // wake that re-arms a search, and a second wake during that search
        wait_tracking_position(300);
        wake_now(24'd50000);
        wait_search_state(SEARCH_PAUSED);
        repeat (20000) @(posedge clk);
        wake_deferred(24'd777);
        wait_tracking_position(300);
        expect_equal(jump_due, 0, "deferred wake applied after the search");
        wait_samples(960 * 5);
        finish_test();
    endtask

    // wakes while idle, a wake held back by an armed search, peak ties, and a stop during a search
    task automatic run_wake();
        logic [23:0] sleeps [10];

        sleeps = '{24'd0, 24'd1, 24'd959, 24'd960, 24'd19199, 24'd19200, 24'd19201, 24'd123456, 24'd9830400, 24'hffffff};
        peak_kind[0] = 1;
        peak_first[0] = 9;
        peak_second[0] = -5;
        peak_kind[1] = 2;
        peak_first[1] = 0;
        long_report_number = 0;

        cfg_report_interval <= 4'd0;
        cfg_kf <= 4'd6;
        cfg_kt <= 4'd6;
        cfg_kc <= 4'd12;
        cfg_freq_init <= 24'ha5c3f1;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h0003;
        filled <= 16'h0000;
        samples_on = 1;
        wait_samples(50);

        // a tracking start loads FREQ_INIT, then stop so that the word stays
        tracking_start();
        wait_samples(200);
        tracking_stop();
        wait_samples(20);

        foreach (sleeps[i]) begin
            wake_now(sleeps[i]);
            wait_samples(30 + i * 7);
        end

        // held wakes released by a stop at different distances from the next sample, so that
        // the phase load meets an accept at least once
        for (int lead = 20; lead < 36; lead++) begin
            tracking_start();
            wait_samples(3);
            wake_deferred(24'(1000 + lead));
            wait_samples(2);
            tracking_stop_before_accept(lead);
            wait_samples(3);
            expect_equal(jump_due, 0, $sformatf("held wake applied after a stop %0d cycles ahead", lead));
        end
        checks++;
        if (load_on_accept == 0) begin
            fail("no phase load met an accept");
        end

        // armed search holds the wake back until tracking stops
        tracking_start();
        wait_samples(50);
        wake_deferred(24'd4321);
        wait_samples(40);
        wake_deferred(24'd19000);
        wait_samples(60);
        expect_equal(jump_due, 1, "wake held while a search is armed");
        tracking_stop();
        wait_samples(3);
        expect_equal(jump_due, 0, "held wake applied after the stop");

        // ties pick the lowest offset
        filled <= 16'h0003;
        tracking_start();
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(300);
        wait_samples(960 * 6);

        // stop in the middle of a search: writes resume and no more work is issued
        wait_tracking_position(300);
        wake_now(24'd30000);
        wait_search_state(SEARCH_PAUSED);
        repeat (15000) @(posedge clk);
        tracking_stop();
        wait_samples(2);
        expect_equal(rec_write[record_index(recorded_count - 1)], 1, "writes resume after the stop");
        expect_equal(stat_state, STATE_IDLE, "idle after the stop");
        repeat (2000) @(posedge clk);
        checks++;
        if (fft_busy || meas_busy) begin
            fail("work still running long after the stop");
        end
        wait_samples(200);
        finish_test();
    endtask

    // a measurement held for 270 slots: overruns saturate and skipped subframe ends queue up
    task automatic run_overrun();
        peak_kind[0] = 0;
        peak_first[0] = -1;
        long_report_number = 3;
        long_report_cycles = 270 * 960 * 60;

        cfg_report_interval <= 4'd0;
        cfg_freq_init <= 24'h000100;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b0;
        cfg_cell_en <= 16'h8001;
        filled <= 16'h8001;
        samples_on = 1;
        wait_samples(10);
        tracking_start();
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(100);
        wait_samples(960 * 276);
        expect_equal(commands_due.size(), 0, "skipped subframe ends all issued");
        finish_test();
    endtask

    // two wakes held during one search whose counts add past 2^24
    task automatic run_held_sum();
        peak_kind[0] = 0;
        peak_first[0] = 3;
        peak_kind[1] = 0;
        peak_first[1] = -4;
        peak_kind[2] = 0;
        peak_first[2] = 0;
        long_report_number = 0;

        cfg_report_interval <= 4'd1;
        cfg_freq_init <= 24'h0a0b0c;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h0001;
        filled <= 16'h0001;
        samples_on = 1;
        wait_samples(20);
        tracking_start();
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(300);
        wait_samples(960 * 4);

        // 0xC00000 + 0x500000 = 0x1100000 moves the frame by 8192, not by 11,776
        wait_tracking_position(300);
        wake_now(24'd0);
        wait_search_state(SEARCH_PAUSED);
        repeat (5000) @(posedge clk);
        wake_deferred(24'hc00000);
        repeat (300) @(posedge clk);
        wake_deferred(24'h500000);
        expect_equal(jump_fpos, 8192, "frame jump expected for the held sum");
        wait_tracking_position(300);
        expect_equal(jump_due, 0, "held wakes applied after the search");
        wait_samples(960 * 4);
        finish_test();
    endtask

    // tracking for more than 2^23 samples after valid_from last moved, with samples as fast as
    // the stand-ins keep up
    task automatic run_long_track();
        peak_kind[0] = 0;
        peak_first[0] = -9;
        long_report_number = 0;

        cfg_report_interval <= 4'd3;
        cfg_freq_init <= 24'h001234;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h0003;
        filled <= 16'h0003;
        samples_on = 1;
        wait_samples(10);
        tracking_start();
        gap_base = 1;
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(100);
        while (sample_count - valid_from_bench < HALF_ABS_RANGE + 960 * 8) begin
            wait_samples(960);
        end
        checks++;
        if (slots_tracked_late < 7) begin
            fail($sformatf("%0d slots tracked in the 8 slots after 2^23 samples of tracking", slots_tracked_late));
        end
        $display("FIGURE slots_tracked_after_2^23 %0d", slots_tracked_late);
        finish_test();
    endtask

    // a search with transforms as long as one butterfly takes, so that it runs past 65,535 cycles
    task automatic run_search_cycles();
        peak_kind[0] = 0;
        peak_first[0] = 12;
        peak_kind[1] = 0;
        peak_first[1] = -30;
        long_report_number = 0;
        transform_length = 524;
        long_search = 1;

        cfg_report_interval <= 4'd0;
        cfg_freq_init <= 24'h00ff00;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h0001;
        filled <= 16'h0001;
        samples_on = 1;
        wait_samples(10);
        tracking_start();
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(300);
        wait_samples(960 * 2);
        wake_now(24'd4321);
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(300);
        wait_samples(960 * 2);
        finish_test();
    endtask

    // REPORT lowered from 15 to 1 after six complete subframes: the next one ends the interval
    task automatic run_report_lower();
        int reports_before;

        peak_kind[0] = 0;
        peak_first[0] = 5;
        long_report_number = 0;

        cfg_report_interval <= 4'd15;
        cfg_freq_init <= 24'h345678;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h0001;
        filled <= 16'h0001;
        samples_on = 1;
        wait_samples(10);
        tracking_start();
        wait_search_state(SEARCH_PAUSED);
        while (!(bench_state == STATE_TRACK && complete_count == 6)) begin
            @(posedge clk);
        end
        wait_tracking_position(300);
        reports_before = reports_seen;
        cfg_report_interval <= 4'd1;
        wait_samples(960 * 2);
        expect_equal(reports_seen, reports_before + 1, "report boundary at the first complete subframe after lowering REPORT");
        wait_samples(960 * 4);
        expect_equal(reports_seen, reports_before + 2, "report boundary two complete subframes later");
        finish_test();
    endtask

    // searches where A and B peak apart, with and without data at A's peak, ties of each, and B
    // below 0 everywhere
    task automatic set_search(input int search, input int kind, input int first, input int second,
                              input int difference, input int difference_at, input int difference_also,
                              input bit data);
        peak_kind[search] = kind;
        peak_first[search] = first;
        peak_second[search] = second;
        difference_kind[search] = difference;
        difference_first[search] = difference_at;
        difference_second[search] = difference_also;
        data_at_peak[search] = data;
    endtask

    task automatic run_search_choice();
        set_search(0, 0, 10, 0, 0, -20, 0, 1);
        set_search(1, 0, 10, 0, 0, -20, 0, 0);
        set_search(2, 1, 14, -6, 0, 25, 0, 1);
        set_search(3, 1, 14, -6, 0, 25, 0, 0);
        set_search(4, 0, 3, 0, 1, 20, -15, 1);
        set_search(5, 0, 3, 0, 1, 20, -15, 0);
        set_search(6, 0, -2, 0, 3, 7, 0, 1);
        set_search(7, 0, -2, 0, 3, 7, 0, 0);
        set_search(8, 2, 0, 0, 0, 31, 0, 1);
        set_search(9, 0, 31, 0, 2, 0, 0, 1);
        long_report_number = 0;

        cfg_report_interval <= 4'd0;
        cfg_freq_init <= 24'h0c0ffe;
        cfg_loop_en <= 1'b0;
        cfg_report_en <= 1'b1;
        cfg_cell_en <= 16'h0001;
        filled <= 16'h0001;
        samples_on = 1;
        wait_samples(10);
        tracking_start();
        wait_search_state(SEARCH_PAUSED);
        wait_tracking_position(300);
        for (int search = 1; search < 10; search++) begin
            wait_samples(960);
            wake_now(24'(search * 1117));
            wait_search_state(SEARCH_PAUSED);
            wait_tracking_position(300);
        end
        wait_samples(960);
        expect_equal(search_number, 10, "searches reported");
        finish_test();
    endtask

    initial begin
        string errors_file;
        string expect_file;

        errors = 0;
        checks = 0;
        rst_n = 1'b0;
        scan_en = 1'b0;
        dsp_wake = 1'b0;
        dsp_sleep_count = 24'd0;
        cfg_track_en = 1'b0;
        cfg_loop_en = 1'b0;
        cfg_report_en = 1'b0;
        cfg_kf = 4'd6;
        cfg_kt = 4'd6;
        cfg_kc = 4'd12;
        cfg_report_interval = 4'd1;
        cfg_freq_init = 24'd0;
        cfg_cell_en = 16'd0;
        filled = 16'd0;
        wr_event = 1'b0;
        wr_abs = 24'd0;
        wr_slot = 5'd0;
        wr_spos = 10'd0;
        wr_addr = 9'd0;
        fft_busy = 1'b0;
        fft_done = 1'b0;
        fft_cycles = 16'd0;
        meas_busy = 1'b0;
        metric = 40'sd0;
        metric_s2 = 36'd0;
        metric_data = 1'b0;
        metric_valid = 1'b0;
        loop_valid = 1'b0;
        e_f = 16'd0;
        e_t = 16'd0;
        samples_on = 0;
        gap_base = SAMPLE_GAP;
        cycle_number = 0;
        pause_cycle = 0;
        result_cycle = 0;
        searches_since_wake = 0;
        report_search_count = 0;
        wake_previous = 0;
        transform_length = TRANSFORM_CYCLES;
        long_search = 0;
        sample_count = 0;
        slots_tracked_late = 0;
        recorded_count = 0;
        accept_seen = 0;
        transform_left = 0;
        transform_serial = 0;
        meas_left = 0;
        meas_op = 0;
        bench_state = STATE_IDLE;
        track_previous = 0;
        transform_max = 0;
        wr_sample = -1;
        search_phase = SEARCH_NONE;
        search_number = 0;
        restart_due = 0;
        word_expected = 24'd0;
        jump_due = 0;
        jump_deferred = 0;
        jump_released = 0;
        active_bench = 16'd0;
        loop_index = 0;
        report_count = 0;
        load_on_accept = 0;
        for (int a = 0; a < 512; a++) begin
            ring_index[a] = -1;
        end
        for (int stage = 0; stage < RING_DELAY; stage++) begin
            ring_pipe[stage] = -1;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "track";
        end
        break_check = $test$plusargs("break");
        if ($value$plusargs("loop_errors=%s", errors_file) && $value$plusargs("loop_expect=%s", expect_file)) begin
            $readmemh(errors_file, loop_errors);
            $readmemh(expect_file, loop_expect);
        end else if (test_name == "track") begin
            $fatal(1, "the track test needs +loop_errors and +loop_expect");
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        case (test_name)
            "track": run_track();
            "wake": run_wake();
            "overrun": run_overrun();
            "held_sum": run_held_sum();
            "long_track": run_long_track();
            "search_cycles": run_search_cycles();
            "report_lower": run_report_lower();
            "search_choice": run_search_choice();
            default: $fatal(1, "unknown test %s", test_name);
        endcase
    end

    // no test may hang
    initial begin
        #(64'd2_000_000_000);
        $fatal(1, "timeout");
    end

endmodule
