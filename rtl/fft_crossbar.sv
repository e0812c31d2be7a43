// Routes bank read data to the butterfly operands and to the bin port
module fft_crossbar #(
    parameter int NUM_BUTTERFLIES = 2
) (
    input  logic                                   clk,
    input  logic                                   rst_n,

    input  logic [3:0][31:0]                       bank_data,

    input  logic [NUM_BUTTERFLIES-1:0][1:0]        select_a,
    input  logic [NUM_BUTTERFLIES-1:0][1:0]        select_b,
    output logic [NUM_BUTTERFLIES-1:0][31:0]       operand_a,
    output logic [NUM_BUTTERFLIES-1:0][31:0]       operand_b,

    input  logic                                   bin_take,
    input  logic [1:0]                             bin_bank,
    output logic [31:0]                            bin_data
);

    // Butterfly operands

    for (genvar butterfly = 0; butterfly < NUM_BUTTERFLIES; butterfly++) begin : g_operand
        assign operand_a[butterfly] = bank_data[select_a[butterfly]];
        assign operand_b[butterfly] = bank_data[select_b[butterfly]];
    end

    // Bin reads, two cycles after the request

    logic [1:0][1:0] bin_bank_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_bank_delay <= '0;
        end else begin
            bin_bank_delay[0] <= bin_take ? bin_bank : bin_bank_delay[0];
            bin_bank_delay[1] <= bin_bank_delay[0];
        end
    end

    assign bin_data = bank_data[bin_bank_delay[1]];

endmodule
