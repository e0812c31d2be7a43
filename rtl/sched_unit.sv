// Scheduler top: sample numbering, engine state, window search, wake and loop filter.
// The search and the tracking schedule never request work in the same cycle, because each
// requests only in its own engine state, so one set of command registers serves both.
module sched_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         dsp_wake,
    input  logic [23:0]  dsp_sleep_count,
    output logic [23:0]  rf_freq_word,
    output logic [15:0]  rf_timing_adjust,
    output logic         rf_timing_adjust_valid,

    input  logic         cfg_track_en,
    input  logic         cfg_loop_en,
    input  logic         cfg_report_en,
    input  logic [3:0]   cfg_kf,
    input  logic [3:0]   cfg_kt,
    input  logic [3:0]   cfg_kc,
    input  logic [3:0]   cfg_report_interval,
    input  logic [23:0]  cfg_freq_init,
    input  logic [15:0]  cfg_cell_en,
    input  logic [15:0]  filled,

    input  logic         accept,
    output logic [23:0]  tb_abs,
    output logic [4:0]   tb_slot,
    output logic [9:0]   tb_spos,
    output logic         tb_write,
    output logic [23:0]  freq_word,
    output logic         nco_load,
    output logic [23:0]  nco_load_value,
    input  logic [23:0]  nco_phase,

    input  logic         wr_event,
    input  logic [23:0]  wr_abs,
    input  logic [4:0]   wr_slot,
    input  logic [9:0]   wr_spos,
    input  logic [8:0]   wr_addr,

    output logic         fft_start,
    output logic [8:0]   fft_start_addr,
    output logic [2:0]   fft_buf,
    input  logic         fft_busy,
    input  logic         fft_done,
    input  logic [15:0]  fft_cycles,

    output logic         cmd_valid,
    output logic [1:0]   cmd_op,
    output logic [2:0]   cmd_b5,
    output logic [2:0]   cmd_b6,
    output logic [4:0]   cmd_slot,
    output logic         cmd_complete,
    output logic [15:0]  cmd_active,
    output logic [15:0]  cmd_report_mask,
    output logic [15:0]  cmd_next_active,
    input  logic         meas_busy,
    input  logic signed [39:0] metric,
    input  logic [35:0]  metric_s2,
    input  logic         metric_data,
    input  logic         metric_valid,
    input  logic         loop_valid,
    input  logic [15:0]  e_f,
    input  logic [15:0]  e_t,

    output logic         srch_push,
    output logic [31:0]  srch_word,
    input  logic         rpt_space,

    output logic [1:0]   stat_state,
    output logic [7:0]   stat_search_offset,
    output logic [7:0]   stat_overruns,
    output logic [15:0]  stat_xform_max,
    output logic [7:0]   stat_searches
);

    localparam logic [1:0] OP_SEARCH_METRIC = 2'd3;

    // The unit has no clock gate or memory, so scan_en is not used here.
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    logic        track_start;
    logic        track_stop;
    logic        wake_allow;
    logic        wake_apply;
    logic        wake_seen;
    logic [23:0] wake_phase_step;
    logic [4:0]  wake_slot;
    logic [9:0]  wake_spos;
    logic        search_arm;
    logic        search_collect;
    logic        search_renumber;
    logic [7:0]  search_offset;
    logic        search_result;
    logic        paused;
    logic        resumed;
    logic        tb_valid;
    logic [23:0] abs_next;
    logic [23:0] valid_from;
    logic        valid_from_far;
    logic [23:0] anchor_abs;

    // transform and measurement availability
    logic fft_running;
    logic fft_free;
    logic meas_free;

    assign fft_free = !fft_running && !fft_busy && !fft_start;
    assign meas_free = !meas_busy && !cmd_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_running <= 1'b0;
        end else if (fft_start) begin
            fft_running <= 1'b1;
        end else if (fft_done) begin
            fft_running <= 1'b0;
        end
    end

    // numbering
    sched_timebase u_timebase (
        .clk             (clk),
        .rst_n           (rst_n),
        .accept          (accept),
        .track_start     (track_start),
        .track_stop      (track_stop),
        .wake_apply      (wake_apply),
        .wake_slot       (wake_slot),
        .wake_spos       (wake_spos),
        .collect         (search_collect),
        .renumber        (search_renumber),
        .renumber_offset (search_offset),
        .paused          (paused),
        .resumed         (resumed),
        .tb_valid        (tb_valid),
        .tb_abs          (tb_abs),
        .tb_slot         (tb_slot),
        .tb_spos         (tb_spos),
        .tb_write        (tb_write),
        .abs_next        (abs_next),
        .valid_from      (valid_from),
        .valid_from_far  (valid_from_far)
    );

    // wake
    loop_wake u_wake (
        .clk             (clk),
        .rst_n           (rst_n),
        .dsp_wake        (dsp_wake),
        .dsp_sleep_count (dsp_sleep_count),
        .freq_word       (freq_word),
        .allow           (wake_allow),
        .cancel          (track_start),
        .wake_seen       (wake_seen),
        .apply           (wake_apply),
        .phase_step      (wake_phase_step),
        .jump_slot       (wake_slot),
        .jump_spos       (wake_spos)
    );

    // Phase load. A sample accepted in the load cycle must keep its own phase step, because the
    // load wins in the front end. We register the wake step with the word added beforehand, so
    // the loop through the front end holds a single add.
    logic [23:0] wake_step_with_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_step_with_word <= 24'd0;
        end else begin
            wake_step_with_word <= wake_phase_step + freq_word;
        end
    end

    assign nco_load = track_start || wake_apply;
    assign nco_load_value = track_start ? 24'd0 : nco_phase + (accept ? wake_step_with_word : wake_phase_step);

    // loop filter and RF ports
    loop_filter u_filter (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .track_en               (cfg_track_en),
        .track_start            (track_start),
        .track_stop             (track_stop),
        .loop_en                (cfg_loop_en),
        .kf                     (cfg_kf),
        .kt                     (cfg_kt),
        .kc                     (cfg_kc),
        .freq_init              (cfg_freq_init),
        .loop_valid             (loop_valid),
        .e_f                    (e_f),
        .e_t                    (e_t),
        .anchor_abs             (anchor_abs),
        .accept                 (accept),
        .abs_next               (abs_next),
        .rf_freq_word           (rf_freq_word),
        .rf_timing_adjust       (rf_timing_adjust),
        .rf_timing_adjust_valid (rf_timing_adjust_valid)
    );

    assign freq_word = rf_freq_word;

    // search
    logic        search_fft_request;
    logic [8:0]  search_fft_addr;
    logic [2:0]  search_fft_buf;
    logic        search_meas_request;
    logic [2:0]  search_b5;
    logic [2:0]  search_b6;
    logic [4:0]  search_slot;

    loop_search u_search (
        .clk               (clk),
        .rst_n             (rst_n),
        .arm               (search_arm),
        .wake_seen         (wake_seen),
        .stop              (track_stop),
        .cell0_filled      (filled[0]),
        .tb_valid          (tb_valid),
        .tb_abs            (tb_abs),
        .tb_slot           (tb_slot),
        .tb_spos           (tb_spos),
        .valid_from        (valid_from),
        .valid_from_far    (valid_from_far),
        .paused            (paused),
        .resumed           (resumed),
        .collect           (search_collect),
        .renumber          (search_renumber),
        .best_offset       (search_offset),
        .result            (search_result),
        .wr_event          (wr_event),
        .wr_spos           (wr_spos),
        .wr_addr           (wr_addr),
        .fft_free          (fft_free),
        .fft_done          (fft_done),
        .fft_cycles        (fft_cycles),
        .fft_request       (search_fft_request),
        .fft_request_addr  (search_fft_addr),
        .fft_request_buf   (search_fft_buf),
        .meas_free         (meas_free),
        .meas_busy         (meas_busy),
        .metric_valid      (metric_valid),
        .metric            (metric),
        .metric_s2         (metric_s2),
        .metric_data       (metric_data),
        .meas_request      (search_meas_request),
        .meas_request_b5   (search_b5),
        .meas_request_b6   (search_b6),
        .meas_request_slot (search_slot),
        .rpt_space         (rpt_space),
        .srch_push         (srch_push),
        .srch_word         (srch_word)
    );

    // tracking schedule and status
    logic        track_fft_request;
    logic [8:0]  track_fft_addr;
    logic [2:0]  track_fft_buf;
    logic        track_meas_request;
    logic [1:0]  track_op;
    logic [4:0]  track_slot;
    logic        track_complete;
    logic [15:0] track_active;
    logic [15:0] track_report_mask;
    logic [15:0] track_next_active;

    sched_control u_control (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .cfg_track_en             (cfg_track_en),
        .cfg_report_en            (cfg_report_en),
        .cfg_report_interval      (cfg_report_interval),
        .cfg_cell_en              (cfg_cell_en),
        .filled                   (filled),
        .track_start              (track_start),
        .track_stop               (track_stop),
        .wake_allow               (wake_allow),
        .wake_apply               (wake_apply),
        .search_arm               (search_arm),
        .search_result            (search_result),
        .search_offset            (search_offset),
        .resumed                  (resumed),
        .valid_from               (valid_from),
        .valid_from_far           (valid_from_far),
        .wr_event                 (wr_event),
        .wr_abs                   (wr_abs),
        .wr_slot                  (wr_slot),
        .wr_spos                  (wr_spos),
        .wr_addr                  (wr_addr),
        .fft_free                 (fft_free),
        .fft_done                 (fft_done),
        .fft_cycles               (fft_cycles),
        .fft_request              (track_fft_request),
        .fft_request_addr         (track_fft_addr),
        .fft_request_buf          (track_fft_buf),
        .meas_free                (meas_free),
        .meas_request             (track_meas_request),
        .meas_request_op          (track_op),
        .meas_request_slot        (track_slot),
        .meas_request_complete    (track_complete),
        .meas_request_active      (track_active),
        .meas_request_report_mask (track_report_mask),
        .meas_request_next_active (track_next_active),
        .anchor_abs               (anchor_abs),
        .stat_state               (stat_state),
        .stat_search_offset       (stat_search_offset),
        .stat_overruns            (stat_overruns),
        .stat_xform_max           (stat_xform_max),
        .stat_searches            (stat_searches)
    );

    // transform command
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_start <= 1'b0;
            fft_start_addr <= 9'd0;
            fft_buf <= 3'd0;
        end else begin
            fft_start <= search_fft_request || track_fft_request;
            if (search_fft_request) begin
                fft_start_addr <= search_fft_addr;
                fft_buf <= search_fft_buf;
            end else if (track_fft_request) begin
                fft_start_addr <= track_fft_addr;
                fft_buf <= track_fft_buf;
            end
        end
    end

    // measurement command
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_op <= 2'd0;
            cmd_b5 <= 3'd0;
            cmd_b6 <= 3'd0;
            cmd_slot <= 5'd0;
            cmd_complete <= 1'b0;
            cmd_active <= 16'd0;
            cmd_report_mask <= 16'd0;
            cmd_next_active <= 16'd0;
        end else begin
            cmd_valid <= search_meas_request || track_meas_request;
            if (search_meas_request) begin
                cmd_op <= OP_SEARCH_METRIC;
                cmd_b5 <= search_b5;
                cmd_b6 <= search_b6;
                cmd_slot <= search_slot;
                cmd_complete <= 1'b0;
                cmd_active <= 16'd1;
                cmd_report_mask <= 16'd0;
                cmd_next_active <= 16'd0;
            end else if (track_meas_request) begin
                cmd_op <= track_op;
                cmd_b5 <= 3'd0;
                cmd_b6 <= 3'd1;
                cmd_slot <= track_slot;
                cmd_complete <= track_complete;
                cmd_active <= track_active;
                cmd_report_mask <= track_report_mask;
                cmd_next_active <= track_next_active;
            end
        end
    end

endmodule
