// Butterfly add and subtract with halving, rounding and saturation
module fft_addsub (
    input  logic        clk,

    input  logic [31:0] operand,
    input  logic [16:0] product_i,
    input  logic [16:0] product_q,

    input  logic        load_select,
    input  logic [31:0] even_sample,
    input  logic [31:0] odd_sample,

    output logic [31:0] sum,
    output logic [31:0] difference
);

    function automatic logic [15:0] halve(input logic signed [17:0] total);
        logic signed [16:0] halved;
        halved = 17'(total >>> 1);
        if (halved > 17'sd32767) begin
            return 16'h7fff;
        end
        if (halved < -17'sd32768) begin
            return 16'h8000;
        end
        return halved[15:0];
    endfunction

    // Upper operand held while the lower one is multiplied

    logic [2:0][31:0] operand_delay;

    always_ff @(posedge clk) begin
        operand_delay <= {operand_delay[1:0], operand};
    end

    // Operands beside the banks, from the multiplier or from the loader

    logic [31:0] top;
    logic [16:0] term_i;
    logic [16:0] term_q;

    always_ff @(posedge clk) begin
        if (load_select) begin
            top <= even_sample;
            term_i <= {odd_sample[15], odd_sample[15:0]};
            term_q <= {odd_sample[31], odd_sample[31:16]};
        end else begin
            top <= operand_delay[2];
            term_i <= product_i;
            term_q <= product_q;
        end
    end

    // Add, subtract, halve

    logic signed [17:0] top_i;
    logic signed [17:0] top_q;
    logic signed [17:0] extended_i;
    logic signed [17:0] extended_q;

    assign top_i = 18'(signed'(top[15:0]));
    assign top_q = 18'(signed'(top[31:16]));
    assign extended_i = 18'(signed'(term_i));
    assign extended_q = 18'(signed'(term_q));

    assign sum[15:0] = halve(top_i + extended_i + 18'sd1);
    assign sum[31:16] = halve(top_q + extended_q + 18'sd1);
    assign difference[15:0] = halve(top_i - extended_i + 18'sd1);
    assign difference[31:16] = halve(top_q - extended_q + 18'sd1);

endmodule
