// Complex multiplier x * conj(y), three register stages that load only valid data
module meas_cmul (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               operand_valid,
    input  logic               partial_valid,
    input  logic               product_valid,
    input  logic signed [15:0] x_i,
    input  logic signed [15:0] x_q,
    input  logic signed [15:0] y_i,
    input  logic signed [15:0] y_q,
    output logic signed [32:0] re,
    output logic signed [32:0] im
);

    logic signed [31:0] ii;
    logic signed [31:0] qq;
    logic signed [31:0] qi;
    logic signed [31:0] iq;

    meas_mul16 u_ii (
        .clk           (clk),
        .rst_n         (rst_n),
        .operand_valid (operand_valid),
        .partial_valid (partial_valid),
        .a             (x_i),
        .b             (y_i),
        .product       (ii)
    );

    meas_mul16 u_qq (
        .clk           (clk),
        .rst_n         (rst_n),
        .operand_valid (operand_valid),
        .partial_valid (partial_valid),
        .a             (x_q),
        .b             (y_q),
        .product       (qq)
    );

    meas_mul16 u_qi (
        .clk           (clk),
        .rst_n         (rst_n),
        .operand_valid (operand_valid),
        .partial_valid (partial_valid),
        .a             (x_q),
        .b             (y_i),
        .product       (qi)
    );

    meas_mul16 u_iq (
        .clk           (clk),
        .rst_n         (rst_n),
        .operand_valid (operand_valid),
        .partial_valid (partial_valid),
        .a             (x_i),
        .b             (y_q),
        .product       (iq)
    );

    // Real and imaginary sums
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            re <= 33'sd0;
            im <= 33'sd0;
        end else if (product_valid) begin
            re <= 33'(ii) + 33'(qq);
            im <= 33'(qi) - 33'(iq);
        end
    end

endmodule
