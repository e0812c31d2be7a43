// Engine state and the tracking schedule.
// In tracking, the ring write of slot position 822 starts the symbol-5 transform when the window
// is valid and the transform and measurement are free, and position 959 starts the symbol-6
// transform. Measurement commands then follow in event order: SLOT, SUBFRAME_END on odd slots and
// REPORT after every R complete subframes. A wake or tracking start sends us back to the search.
module sched_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_track_en,
    input  logic        cfg_report_en,
    input  logic [3:0]  cfg_report_interval,
    input  logic [15:0] cfg_cell_en,
    input  logic [15:0] filled,

    output logic        track_start,
    output logic        track_stop,
    output logic        wake_allow,
    input  logic        wake_apply,
    output logic        search_arm,
    input  logic        search_result,
    input  logic [7:0]  search_offset,
    input  logic        resumed,

    input  logic [23:0] valid_from,
    input  logic        valid_from_far,
    input  logic        wr_event,
    input  logic [23:0] wr_abs,
    input  logic [4:0]  wr_slot,
    input  logic [9:0]  wr_spos,
    input  logic [8:0]  wr_addr,

    input  logic        fft_free,
    input  logic        fft_done,
    input  logic [15:0] fft_cycles,
    output logic        fft_request,
    output logic [8:0]  fft_request_addr,
    output logic [2:0]  fft_request_buf,

    input  logic        meas_free,
    output logic        meas_request,
    output logic [1:0]  meas_request_op,
    output logic [4:0]  meas_request_slot,
    output logic        meas_request_complete,
    output logic [15:0] meas_request_active,
    output logic [15:0] meas_request_report_mask,
    output logic [15:0] meas_request_next_active,

    output logic [23:0] anchor_abs,

    output logic [1:0]  stat_state,
    output logic [7:0]  stat_search_offset,
    output logic [7:0]  stat_overruns,
    output logic [15:0] stat_xform_max,
    output logic [7:0]  stat_searches
);

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_SEARCH = 2'd1;
    localparam logic [1:0] STATE_TRACK = 2'd2;

    localparam logic [1:0] OP_SLOT = 2'd0;
    localparam logic [1:0] OP_SUBFRAME_END = 2'd1;
    localparam logic [1:0] OP_REPORT = 2'd2;

    localparam logic [9:0] SYMBOL5_LAST = 10'd822;
    localparam logic [9:0] SYMBOL6_LAST = 10'd959;
    localparam logic [8:0] WINDOW_BACK = 9'd127;

    // tracking enable edges
    logic track_enable_q;
    logic wake_arm;

    assign track_start = cfg_track_en && !track_enable_q;
    assign track_stop = !cfg_track_en && track_enable_q;
    assign wake_arm = wake_apply && cfg_track_en && !track_start;
    assign search_arm = track_start || wake_arm;
    assign wake_allow = (stat_state != STATE_SEARCH) && !track_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_enable_q <= 1'b0;
        end else begin
            track_enable_q <= cfg_track_en;
        end
    end

    // state
    logic leave_track;
    logic enter_track;

    assign leave_track = track_start || track_stop || wake_arm;
    assign enter_track = (stat_state == STATE_SEARCH) && resumed && !leave_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_state <= STATE_IDLE;
        end else if (track_start || wake_arm) begin
            stat_state <= STATE_SEARCH;
        end else if (track_stop) begin
            stat_state <= STATE_IDLE;
        end else if (enter_track) begin
            stat_state <= STATE_TRACK;
        end
    end

    // ring write events in tracking
    logic        tracking;
    logic        symbol5_event;
    logic        symbol6_event;
    logic        subframe_event;
    logic        subframe_queued;
    // Only the sign of this modular difference is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] window_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        window_valid;
    logic        work_idle;

    logic        slot_tracked;
    logic [4:0]  tracked_slot;
    logic        even_tracked;
    logic        pending_symbol6;
    logic [8:0]  symbol6_addr;
    logic        pending_slot;
    logic [4:0]  slot_number;
    logic        pending_subframe;
    logic        subframe_complete;
    logic [4:0]  subframe_slot;
    logic [7:0]  subframes_skipped;
    logic        pending_report;
    logic        report_boundary;
    logic [4:0]  subframe_count;
    logic [15:0] active;

    assign tracking = (stat_state == STATE_TRACK) && !leave_track;
    assign symbol5_event = tracking && wr_event && (wr_spos == SYMBOL5_LAST);
    assign symbol6_event = tracking && wr_event && (wr_spos == SYMBOL6_LAST);
    assign subframe_event = symbol6_event && wr_slot[0];
    // While one subframe end waits, every later slot is skipped, so later ends are incomplete
    // odd slots in a row and a count is enough to issue them.
    assign subframe_queued = subframe_event && pending_subframe;
    assign window_distance = wr_abs - 24'd127 - valid_from;
    assign window_valid = valid_from_far || !window_distance[23];
    assign work_idle = fft_free && meas_free && !pending_symbol6 && !pending_slot && !pending_subframe && !pending_report;

    // transform requests
    logic symbol5_start;
    logic symbol6_start;

    assign symbol5_start = symbol5_event && window_valid && work_idle;
    assign symbol6_start = tracking && pending_symbol6 && fft_free;
    assign fft_request = symbol5_start || symbol6_start;
    assign fft_request_addr = symbol5_start ? wr_addr - WINDOW_BACK : symbol6_addr;
    assign fft_request_buf = symbol5_start ? 3'd0 : 3'd1;

    // measurement commands, oldest first
    logic issue_report;
    logic issue_slot;
    logic issue_subframe;
    logic subframe_counted;
    logic [4:0] subframe_count_next;

    assign issue_report = tracking && meas_free && pending_report;
    assign issue_slot = tracking && meas_free && !pending_report && pending_slot && !pending_symbol6 && fft_free;
    assign issue_subframe = tracking && meas_free && !pending_report && !pending_slot && pending_subframe;
    assign subframe_counted = issue_subframe && subframe_complete;
    assign subframe_count_next = subframe_count + 5'd1;

    assign meas_request = issue_report || issue_slot || issue_subframe;

    always_comb begin
        meas_request_op = OP_SUBFRAME_END;
        meas_request_slot = subframe_slot;
        meas_request_complete = subframe_complete;
        meas_request_report_mask = 16'd0;
        if (issue_report) begin
            meas_request_op = OP_REPORT;
            meas_request_complete = 1'b0;
            if (!report_boundary && cfg_report_en) begin
                meas_request_report_mask = active & filled;
            end
        end else if (issue_slot) begin
            meas_request_op = OP_SLOT;
            meas_request_slot = slot_number;
            meas_request_complete = 1'b0;
        end
    end

    assign meas_request_active = active & filled;
    assign meas_request_next_active = cfg_cell_en & filled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_tracked <= 1'b0;
            tracked_slot <= 5'd0;
            even_tracked <= 1'b0;
            pending_symbol6 <= 1'b0;
            symbol6_addr <= 9'd0;
            pending_slot <= 1'b0;
            slot_number <= 5'd0;
            pending_subframe <= 1'b0;
            subframe_complete <= 1'b0;
            subframe_slot <= 5'd0;
            subframes_skipped <= 8'd0;
            anchor_abs <= 24'd0;
            pending_report <= 1'b0;
            report_boundary <= 1'b0;
            subframe_count <= 5'd0;
            active <= 16'd0;
        end else if (leave_track) begin
            slot_tracked <= 1'b0;
            even_tracked <= 1'b0;
            pending_symbol6 <= 1'b0;
            pending_slot <= 1'b0;
            pending_subframe <= 1'b0;
            subframes_skipped <= 8'd0;
            pending_report <= 1'b0;
            // Estimates from before a search are never correlated with later ones,
            // so every cell comes back as newly active with an empty history.
            active <= 16'd0;
        end else if (enter_track) begin
            slot_tracked <= 1'b0;
            even_tracked <= 1'b0;
            pending_report <= 1'b1;
            report_boundary <= 1'b1;
            subframe_count <= 5'd0;
            active <= active & filled;
        end else begin
            // symbol 5 window
            if (symbol5_event) begin
                slot_tracked <= window_valid && work_idle;
                tracked_slot <= wr_slot;
            end

            // symbol 6 window and slot end
            if (symbol6_event) begin
                slot_tracked <= 1'b0;
                if (slot_tracked) begin
                    pending_symbol6 <= 1'b1;
                    symbol6_addr <= wr_addr - WINDOW_BACK;
                    pending_slot <= 1'b1;
                    slot_number <= tracked_slot;
                end
                if (wr_slot[0]) begin
                    even_tracked <= 1'b0;
                end else begin
                    even_tracked <= slot_tracked;
                end
            end
            if (symbol6_start) begin
                pending_symbol6 <= 1'b0;
            end

            // measurement commands
            if (issue_slot) begin
                pending_slot <= 1'b0;
            end

            // subframe ends
            if (subframe_event && !pending_subframe) begin
                pending_subframe <= 1'b1;
                subframe_complete <= even_tracked && slot_tracked;
                subframe_slot <= wr_slot;
                anchor_abs <= wr_abs;
            end else if (issue_subframe) begin
                if (subframes_skipped != 8'd0 || subframe_queued) begin
                    subframe_complete <= 1'b0;
                    subframe_slot <= (subframe_slot >= 5'd18) ? subframe_slot - 5'd18 : subframe_slot + 5'd2;
                    if (!subframe_queued) begin
                        subframes_skipped <= subframes_skipped - 8'd1;
                    end
                end else begin
                    pending_subframe <= 1'b0;
                end
            end else if (subframe_queued && subframes_skipped != 8'hff) begin
                subframes_skipped <= subframes_skipped + 8'd1;
            end
            if (subframe_counted) begin
                if (subframe_count_next >= {1'b0, cfg_report_interval} + 5'd1) begin
                    subframe_count <= 5'd0;
                    pending_report <= 1'b1;
                    report_boundary <= 1'b0;
                end else begin
                    subframe_count <= subframe_count_next;
                end
            end
            if (issue_report) begin
                pending_report <= 1'b0;
                active <= cfg_cell_en & filled;
            end else begin
                active <= active & filled;
            end
        end
    end

    // status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_search_offset <= 8'd0;
            stat_overruns <= 8'd0;
            stat_xform_max <= 16'd0;
            stat_searches <= 8'd0;
        end else begin
            if (search_result) begin
                stat_search_offset <= search_offset;
                stat_searches <= stat_searches + 8'd1;
            end
            if (symbol5_event && window_valid && !work_idle && stat_overruns != 8'hff) begin
                stat_overruns <= stat_overruns + 8'd1;
            end
            if (fft_done && fft_cycles > stat_xform_max) begin
                stat_xform_max <= fft_cycles;
            end
        end
    end

endmodule
