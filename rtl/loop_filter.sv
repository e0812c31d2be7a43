// Frequency and timing loop filter with the RF port registers.
// A loop_valid from the measurement starts a short pipeline that forms the new frequency word and
// the timing adjust. The result waits until the sample counter reaches the subframe anchor plus
// 480, so the new word is in effect for exactly that sample, and both ports then change together.
module loop_filter (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        track_en,
    input  logic        track_start,
    input  logic        track_stop,
    input  logic        loop_en,
    input  logic [3:0]  kf,
    input  logic [3:0]  kt,
    input  logic [3:0]  kc,
    input  logic [23:0] freq_init,

    input  logic        loop_valid,
    input  logic [15:0] e_f,
    input  logic [15:0] e_t,
    input  logic [23:0] anchor_abs,

    input  logic        accept,
    input  logic [23:0] abs_next,

    output logic [23:0] rf_freq_word,
    output logic [15:0] rf_timing_adjust,
    output logic        rf_timing_adjust_valid
);

    localparam logic [23:0] UPDATE_DELAY = 24'd480;

    logic        clear;
    logic        take;

    assign clear = track_start || track_stop;
    assign take = loop_valid && loop_en && track_en && !clear;

    // capture
    logic               capture_valid;
    logic signed [15:0] error_freq;
    logic signed [15:0] error_time;
    logic [23:0]        target_abs;

    // new word and timing term
    logic               word_valid;
    logic [23:0]        word_new;
    logic signed [23:0] error_freq_wide;
    logic signed [23:0] freq_step;

    // Shift in a signal of its own: inside the unsigned sum the shift would turn logical.
    assign error_freq_wide = {{8{error_freq[15]}}, error_freq};
    assign freq_step = error_freq_wide >>> kf;

    // coupling term
    logic               couple_valid;
    logic signed [23:0] freq_diff;
    logic signed [23:0] couple_term;

    assign freq_diff = word_new - freq_init;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            word_valid <= 1'b0;
            couple_valid <= 1'b0;
            error_freq <= 16'sd0;
            error_time <= 16'sd0;
            target_abs <= 24'd0;
            word_new <= 24'd0;
            couple_term <= 24'sd0;
        end else begin
            capture_valid <= take;
            word_valid <= capture_valid && !clear;
            couple_valid <= word_valid && !clear;
            if (take) begin
                error_freq <= e_f;
                error_time <= e_t;
                target_abs <= anchor_abs + UPDATE_DELAY;
            end
            if (capture_valid) begin
                word_new <= rf_freq_word + freq_step;
                error_time <= error_time >>> kt;
            end
            if (word_valid) begin
                couple_term <= freq_diff >>> kc;
            end
        end
    end

    // timing adjust with saturation
    logic signed [24:0] adjust_sum;
    logic [15:0]        adjust_sat;

    assign adjust_sum = {{9{error_time[15]}}, error_time} + {couple_term[23], couple_term};

    always_comb begin
        if (adjust_sum > 25'sd32767) begin
            adjust_sat = 16'h7fff;
        end else if (adjust_sum < -25'sd32768) begin
            adjust_sat = 16'h8000;
        end else begin
            adjust_sat = adjust_sum[15:0];
        end
    end

    // pending update
    // The word, the adjust and the target hold still until the next loop_valid, so the pending
    // update needs no copy of them.
    logic        pending;
    // Only the sign of this modular difference is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] target_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        due;

    // Compare modulo 2^24, so an update that becomes ready late still goes out at the next gap.
    assign target_distance = abs_next - target_abs;
    assign due = pending && !target_distance[23] && !accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (clear || take) begin
            pending <= 1'b0;
        end else if (couple_valid) begin
            pending <= 1'b1;
        end else if (due) begin
            pending <= 1'b0;
        end
    end

    // RF port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_freq_word <= 24'd0;
            rf_timing_adjust <= 16'd0;
            rf_timing_adjust_valid <= 1'b0;
        end else begin
            rf_timing_adjust_valid <= due && !clear;
            if (track_start) begin
                rf_freq_word <= freq_init;
            end else if (due && !clear) begin
                rf_freq_word <= word_new;
                rf_timing_adjust <= adjust_sat;
            end
        end
    end

endmodule
