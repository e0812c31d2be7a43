// One register stage of the through bus, without reset
module shm_stage (
    input  logic        clk,
    input  logic        in_valid,
    input  logic [23:0] in_addr,
    input  logic [63:0] in_wdata,
    input  logic [7:0]  in_strb,
    output logic        out_valid,
    output logic [23:0] out_addr,
    output logic [63:0] out_wdata,
    output logic [7:0]  out_strb
);

    always_ff @(posedge clk) begin
        out_valid <= in_valid;
        out_addr <= in_addr;
        out_wdata <= in_wdata;
        out_strb <= in_strb;
    end

endmodule
