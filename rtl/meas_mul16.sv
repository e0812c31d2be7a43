// Signed 16x16 multiply over two register stages
module meas_mul16 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               operand_valid,
    input  logic               partial_valid,
    input  logic signed [15:0] a,
    input  logic signed [15:0] b,
    output logic signed [31:0] product
);

    logic signed [24:0] partial_low;
    logic signed [23:0] partial_high;
    logic signed [8:0]  b_low;
    logic signed [7:0]  b_high;

    assign b_low = $signed({1'b0, b[7:0]});
    assign b_high = b[15:8];

    // Partial products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low <= 25'sd0;
            partial_high <= 24'sd0;
        end else if (operand_valid) begin
            partial_low <= a * b_low;
            partial_high <= a * b_high;
        end
    end

    // Final add
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 32'sd0;
        end else if (partial_valid) begin
            product <= (32'(partial_high) <<< 8) + 32'(partial_low);
        end
    end

endmodule
