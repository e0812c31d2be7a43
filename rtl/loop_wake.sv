// Wake from sleep: port registers, latch, and the phase and frame jump for a sleep of S samples.
// We serve a latched wake only while no search is armed or running. Serving takes 24 cycles,
// which form fw*S mod 2^24 by shift and add (top bit of S first) and, beside it, S mod 19200 by
// compare and subtract, split by 960 into slot and slot position. After one more cycle, in which
// the phase load settles, the held result is flagged for one cycle by apply.
module loop_wake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dsp_wake,
    input  logic [23:0] dsp_sleep_count,

    input  logic [23:0] freq_word,
    input  logic        allow,
    input  logic        cancel,

    output logic        wake_seen,
    output logic        apply,
    output logic [23:0] phase_step,
    output logic [4:0]  jump_slot,
    output logic [9:0]  jump_spos
);

    localparam logic [23:0] FRAME_DIVISOR = 24'(19200 * 512);
    localparam logic [23:0] SLOT_DIVISOR = 24'(960 * 16);
    localparam logic [4:0]  LAST_STEP = 5'd23;
    localparam logic [24:0] FRAME_WRAP = 25'(19200 * 873);
    localparam logic [24:0] FRAME_WRAP_TWICE = 25'(19200 * 873 * 2);

    // port registers
    logic        wake_port;
    logic [23:0] count_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_port <= 1'b0;
            count_port <= 24'd0;
        end else begin
            wake_port <= dsp_wake;
            count_port <= dsp_sleep_count;
        end
    end

    assign wake_seen = wake_port;

    // wake latch
    logic        latched;
    logic [23:0] sleep_total;
    logic [23:0] frame_total;
    logic        busy;
    logic        settle;
    logic        start;

    assign start = latched && !busy && !settle && !apply && allow && !cancel;

    // Held counts are summed twice. The phase needs the sum modulo 2^24 only, but 2^24 is no
    // multiple of 19200, so the frame sum instead drops 873 * 19200 once or twice and stays
    // below 2^24.
    logic [24:0] frame_sum;
    logic [23:0] frame_reduced;

    assign frame_sum = {1'b0, frame_total} + {1'b0, count_port};

    always_comb begin
        if (frame_sum >= FRAME_WRAP_TWICE) begin
            frame_reduced = 24'(frame_sum - FRAME_WRAP_TWICE);
        end else if (frame_sum >= FRAME_WRAP) begin
            frame_reduced = 24'(frame_sum - FRAME_WRAP);
        end else begin
            frame_reduced = frame_sum[23:0];
        end
    end

    // A second sleep before the first is served adds its count, since both jumps are sums.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latched <= 1'b0;
            sleep_total <= 24'd0;
            frame_total <= 24'd0;
        end else if (cancel) begin
            latched <= 1'b0;
        end else if (wake_port) begin
            latched <= 1'b1;
            if (latched && !start) begin
                sleep_total <= sleep_total + count_port;
                frame_total <= frame_reduced;
            end else begin
                sleep_total <= count_port;
                frame_total <= count_port;
            end
        end else if (start) begin
            latched <= 1'b0;
        end
    end

    // multiply and divide
    logic [4:0]  step;
    logic [23:0] multiplier;
    logic [23:0] word;
    logic [23:0] product;
    logic [23:0] remainder;
    logic [23:0] divisor;
    logic [4:0]  quotient;
    logic        fits;

    assign fits = remainder >= divisor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            settle <= 1'b0;
            apply <= 1'b0;
            step <= 5'd0;
            multiplier <= 24'd0;
            word <= 24'd0;
            product <= 24'd0;
            remainder <= 24'd0;
            divisor <= 24'd0;
            quotient <= 5'd0;
        end else begin
            apply <= settle && !cancel;
            settle <= 1'b0;
            if (cancel) begin
                busy <= 1'b0;
            end else if (start) begin
                busy <= 1'b1;
                step <= 5'd0;
                multiplier <= sleep_total;
                word <= freq_word;
                product <= 24'd0;
                remainder <= frame_total;
                divisor <= FRAME_DIVISOR;
                quotient <= 5'd0;
            end else if (busy) begin
                product <= {product[22:0], 1'b0} + (multiplier[23] ? word : 24'd0);
                multiplier <= {multiplier[22:0], 1'b0};

                // steps 0 to 9 reduce modulo 19200, steps 10 to 14 divide by 960
                if (step < 5'd15 && fits) begin
                    remainder <= remainder - divisor;
                end
                if (step == 5'd9) begin
                    divisor <= SLOT_DIVISOR;
                end else begin
                    divisor <= {1'b0, divisor[23:1]};
                end
                if (step >= 5'd10 && step < 5'd15) begin
                    quotient <= {quotient[3:0], fits};
                end

                step <= step + 5'd1;
                if (step == LAST_STEP) begin
                    busy <= 1'b0;
                    settle <= 1'b1;
                end
            end
        end
    end

    assign phase_step = product;
    assign jump_slot = quotient;
    assign jump_spos = remainder[9:0];

endmodule
