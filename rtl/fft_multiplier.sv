// Twiddle multiply of one butterfly's lower operand. The operand and its twiddle
// are registered on arrival, because the multiplier sits away from the banks. Each
// twiddle is split into a signed high byte and an unsigned low byte, and the first
// stage registers the two byte-wide partial sums of each component. The second stage
// shifts, adds, rounds and returns t = (b * W + 2^14) >>> 15 per component.
module fft_multiplier (
    input  logic        clk,

    input  logic [31:0] operand,
    input  logic [5:0]  twiddle_index,

    output logic [16:0] product_i,
    output logic [16:0] product_q
);

    // Inputs from the crossbar and the twiddle table

    logic [31:0] twiddle;
    logic [31:0] operand_q;
    logic [31:0] twiddle_q;

    fft_twiddle_table u_twiddle_table (
        .index   (twiddle_index),
        .twiddle (twiddle)
    );

    always_ff @(posedge clk) begin
        operand_q <= operand;
        twiddle_q <= twiddle;
    end

    // Byte-wide partial sums

    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic signed [7:0]  real_high;
    logic signed [8:0]  real_low;
    logic signed [7:0]  imaginary_high;
    logic signed [8:0]  imaginary_low;

    assign b_i = operand_q[15:0];
    assign b_q = operand_q[31:16];
    assign real_high = twiddle_q[15:8];
    assign real_low = {1'b0, twiddle_q[7:0]};
    assign imaginary_high = twiddle_q[31:24];
    assign imaginary_low = {1'b0, twiddle_q[23:16]};

    logic signed [23:0] real_by_high_i;
    logic signed [23:0] imaginary_by_high_q;
    logic signed [23:0] real_by_low_i;
    logic signed [23:0] imaginary_by_low_q;
    logic signed [23:0] imaginary_by_high_i;
    logic signed [23:0] real_by_high_q;
    logic signed [23:0] imaginary_by_low_i;
    logic signed [23:0] real_by_low_q;

    assign real_by_high_i = b_i * real_high;
    assign imaginary_by_high_q = b_q * imaginary_high;
    assign real_by_low_i = b_i * real_low;
    assign imaginary_by_low_q = b_q * imaginary_low;
    assign imaginary_by_high_i = b_i * imaginary_high;
    assign real_by_high_q = b_q * real_high;
    assign imaginary_by_low_i = b_i * imaginary_low;
    assign real_by_low_q = b_q * real_low;

    logic signed [24:0] high_i;
    logic signed [24:0] low_i;
    logic signed [24:0] high_q;
    logic signed [24:0] low_q;

    always_ff @(posedge clk) begin
        high_i <= real_by_high_i - imaginary_by_high_q;
        low_i <= real_by_low_i - imaginary_by_low_q;
        high_q <= imaginary_by_high_i + real_by_high_q;
        low_q <= imaginary_by_low_i + real_by_low_q;
    end

    // Final add and rounding

    logic signed [32:0] shifted_i;
    logic signed [32:0] shifted_q;
    logic signed [32:0] extended_i;
    logic signed [32:0] extended_q;
    // Bits below 15 are rounded away and bit 32 only repeats the sign
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] full_i;
    logic signed [32:0] full_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted_i = {high_i, 8'd0};
    assign shifted_q = {high_q, 8'd0};
    assign extended_i = 33'(low_i);
    assign extended_q = 33'(low_q);
    assign full_i = shifted_i + extended_i + 33'sd16384;
    assign full_q = shifted_q + extended_q + 33'sd16384;

    always_ff @(posedge clk) begin
        product_i <= full_i[31:15];
        product_q <= full_q[31:15];
    end

endmodule
