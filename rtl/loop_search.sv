// Window search after a tracking start or a wake. Once cell 0 is filled we wait for a slot n
// whose position-663 sample is valid, keep writing through position 30 of slot n+1 and then
// freeze the ring. For the 64 offsets d = -32..31 both NRS symbol windows are transformed and
// measured, with three buffer pairs in rotation so the transforms of one offset overlap the metric
// of the one before. The search keeps the largest |S|^2 (A) and the largest |S|^2 - 16 L (B), lowest
// d on ties, and the data flag of A's window: with data B's offset renumbers the frame, else A's,
// and it goes out in a four-word report with its metric.
module loop_search (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        arm,
    input  logic        wake_seen,
    input  logic        stop,
    input  logic        cell0_filled,

    input  logic        tb_valid,
    input  logic [23:0] tb_abs,
    input  logic [4:0]  tb_slot,
    input  logic [9:0]  tb_spos,
    input  logic [23:0] valid_from,
    input  logic        valid_from_far,
    input  logic        paused,
    input  logic        resumed,
    output logic        collect,
    output logic        renumber,
    output logic [7:0]  best_offset,
    output logic        result,

    input  logic        wr_event,
    input  logic [9:0]  wr_spos,
    input  logic [8:0]  wr_addr,

    input  logic        fft_free,
    input  logic        fft_done,
    input  logic [15:0] fft_cycles,
    output logic        fft_request,
    output logic [8:0]  fft_request_addr,
    output logic [2:0]  fft_request_buf,

    input  logic        meas_free,
    input  logic        meas_busy,
    input  logic        metric_valid,
    input  logic signed [39:0] metric,
    input  logic [35:0] metric_s2,
    input  logic        metric_data,
    output logic        meas_request,
    output logic [2:0]  meas_request_b5,
    output logic [2:0]  meas_request_b6,
    output logic [4:0]  meas_request_slot,

    input  logic        rpt_space,
    output logic        srch_push,
    output logic [31:0] srch_word
);

    localparam logic [9:0] COLLECT_SPOS = 10'd663;
    localparam logic [9:0] LAST_SPOS = 10'd30;
    // window starts for d = -32, back from the address of the position-30 sample of slot n+1
    localparam logic [8:0] SYMBOL5_BACK = 9'd327;
    localparam logic [8:0] SYMBOL6_BACK = 9'd190;

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        COLLECT,
        RUN,
        RESULT,
        RESUME
    } search_state_t;

    search_state_t state;

    // first valid slot after the arm
    logic        collect_found;
    logic        last_written;
    // Only the sign of this modular difference is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] collect_distance;
    /* verilator lint_on UNUSEDSIGNAL */

    assign collect_distance = tb_abs - valid_from;
    assign collect_found = tb_valid && (tb_spos == COLLECT_SPOS) && cell0_filled
                           && (valid_from_far || !collect_distance[23]);
    assign last_written = wr_event && (wr_spos == LAST_SPOS) && paused;

    // transform and metric bookkeeping
    logic [4:0]  search_slot;
    logic [8:0]  symbol5_base;
    logic [8:0]  symbol6_base;
    logic [7:0]  transforms_started;
    logic [7:0]  transforms_done;
    logic [6:0]  metrics_issued;
    logic [6:0]  metrics_done;
    logic [1:0]  transform_pair;
    logic [1:0]  metric_pair;
    logic        transform_running;
    logic [5:0]  transform_offset;
    logic        transform_symbol;
    logic        buffer_ready;
    logic [6:0]  offsets_ready;
    logic        running;

    assign transform_offset = transforms_started[6:1];
    assign transform_symbol = transforms_started[0];
    // The pair of this offset is free once the metric of offset - 3 is back.
    assign buffer_ready = {1'b0, transform_offset} <= metrics_done + 7'd2;
    assign offsets_ready = transforms_done[7:1];

    assign running = (state == RUN) && !arm && !stop;
    assign fft_request = running && !transforms_started[7] && fft_free && buffer_ready;
    assign fft_request_addr = (transform_symbol ? symbol6_base : symbol5_base) + {3'd0, transform_offset};
    assign fft_request_buf = {transform_pair + 2'd1, transform_symbol};

    assign meas_request = running && (metrics_issued < offsets_ready) && meas_free;
    assign meas_request_b5 = {metric_pair + 2'd1, 1'b0};
    assign meas_request_b6 = {metric_pair + 2'd1, 1'b1};
    assign meas_request_slot = search_slot;

    // peaks: B is signed because the leakage term can outweigh the sum
    logic signed [39:0] best_b;
    logic [7:0]  best_b_offset;
    logic [35:0] best_a;
    logic [7:0]  best_a_offset;
    logic        best_a_data;
    logic signed [39:0] best_metric;
    logic        better_a;
    logic        better_b;
    logic        last_metric;

    assign better_a = (metrics_done == 7'd0) || (metric_s2 > best_a);
    assign better_b = (metrics_done == 7'd0) || (metric > best_b);
    assign last_metric = metric_valid && (metrics_done == 7'd63);
    assign best_offset = best_a_data ? best_b_offset : best_a_offset;
    assign best_metric = best_a_data ? best_b : 40'(best_a);

    // search figures
    logic [31:0] cycle_count;
    logic [31:0] search_cycles;
    logic [15:0] longest_transform;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            search_slot <= 5'd0;
            symbol5_base <= 9'd0;
            symbol6_base <= 9'd0;
            transforms_started <= 8'd0;
            transforms_done <= 8'd0;
            metrics_issued <= 7'd0;
            metrics_done <= 7'd0;
            transform_pair <= 2'd0;
            metric_pair <= 2'd0;
            transform_running <= 1'b0;
            best_b <= 40'sd0;
            best_b_offset <= 8'd0;
            best_a <= 36'd0;
            best_a_offset <= 8'd0;
            best_a_data <= 1'b0;
            cycle_count <= 32'd0;
            search_cycles <= 32'd0;
            longest_transform <= 16'd0;
        end else if (arm) begin
            state <= WAIT;
            transform_running <= 1'b0;
            cycle_count <= 32'd0;
            longest_transform <= 16'd0;
        end else if (stop) begin
            state <= IDLE;
            transform_running <= 1'b0;
        end else begin
            case (state)
                WAIT: begin
                    if (collect_found) begin
                        search_slot <= tb_slot;
                        state <= COLLECT;
                    end
                end

                COLLECT: begin
                    if (last_written) begin
                        symbol5_base <= wr_addr - SYMBOL5_BACK;
                        symbol6_base <= wr_addr - SYMBOL6_BACK;
                        transforms_started <= 8'd0;
                        transforms_done <= 8'd0;
                        metrics_issued <= 7'd0;
                        metrics_done <= 7'd0;
                        transform_pair <= 2'd0;
                        metric_pair <= 2'd0;
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (fft_request) begin
                        transforms_started <= transforms_started + 8'd1;
                        transform_running <= 1'b1;
                        if (transform_symbol) begin
                            transform_pair <= (transform_pair == 2'd2) ? 2'd0 : transform_pair + 2'd1;
                        end
                    end
                    if (fft_done && transform_running) begin
                        transforms_done <= transforms_done + 8'd1;
                        transform_running <= 1'b0;
                        if (fft_cycles > longest_transform) begin
                            longest_transform <= fft_cycles;
                        end
                    end

                    if (meas_request) begin
                        metrics_issued <= metrics_issued + 7'd1;
                        metric_pair <= (metric_pair == 2'd2) ? 2'd0 : metric_pair + 2'd1;
                    end
                    if (metric_valid) begin
                        metrics_done <= metrics_done + 7'd1;
                        if (better_a) begin
                            best_a <= metric_s2;
                            best_a_offset <= {1'b0, metrics_done} - 8'd32;
                            best_a_data <= metric_data;
                        end
                        if (better_b) begin
                            best_b <= metric;
                            best_b_offset <= {1'b0, metrics_done} - 8'd32;
                        end
                    end

                    if (last_metric) begin
                        state <= RESULT;
                    end
                end

                RESULT: begin
                    search_cycles <= cycle_count;
                    state <= RESUME;
                end

                RESUME: begin
                    if (resumed) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            // cycles from the first paused one to the last metric
            if (paused && (state == COLLECT || state == RUN) && cycle_count != 32'hffff_ffff) begin
                cycle_count <= cycle_count + 32'd1;
            end
        end
    end

    assign collect = (state == COLLECT);
    assign renumber = (state == RESULT);
    assign result = (state == RESULT);

    // report push
    logic        push_active;
    logic [1:0]  push_index;
    logic [31:0] report_word [4];
    logic [3:0]  searches_counted;

    assign report_word[0] = {4'h2, searches_counted, best_offset, 8'd64, 3'd0, search_slot};
    assign report_word[1] = (best_metric > 40'sd0) ? best_metric[35:4] : 32'd0;
    assign report_word[2] = search_cycles;
    assign report_word[3] = {16'd0, longest_transform};

    // A report that has begun is always finished, so the stream never holds part of one.
    assign srch_push = push_active && rpt_space && !meas_busy;
    assign srch_word = report_word[push_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_active <= 1'b0;
            push_index <= 2'd0;
        end else if (state == RESULT && !arm && !stop) begin
            push_active <= 1'b1;
            push_index <= 2'd0;
        end else if (srch_push) begin
            push_index <= push_index + 2'd1;
            if (push_index == 2'd3) begin
                push_active <= 1'b0;
            end
        end
    end

    // Searches since the last wake. A search counts when its word 0 enters the queue, and a wake
    // in that same cycle clears the count after it, so the report still includes this search.
    logic [3:0]  searches_since_wake;
    logic        report_head;

    assign report_head = srch_push && push_index == 2'd0;
    assign searches_counted = (searches_since_wake == 4'd15) ? 4'd15 : searches_since_wake + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searches_since_wake <= 4'd0;
        end else if (wake_seen) begin
            searches_since_wake <= 4'd0;
        end else if (report_head) begin
            searches_since_wake <= searches_counted;
        end
    end

endmodule
