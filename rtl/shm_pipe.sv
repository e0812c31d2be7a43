// Shared-memory request bus through the block, two cycles from port to port.
// Neither engine reset touches it, because the bus belongs to the DSP.
module shm_pipe (
    input  logic        clk,

    input  logic        shm_in_valid,
    input  logic [23:0] shm_in_addr,
    input  logic [63:0] shm_in_wdata,
    input  logic [7:0]  shm_in_strb,

    output logic        shm_out_valid,
    output logic [23:0] shm_out_addr,
    output logic [63:0] shm_out_wdata,
    output logic [7:0]  shm_out_strb
);

    logic        mid_valid;
    logic [23:0] mid_addr;
    logic [63:0] mid_wdata;
    logic [7:0]  mid_strb;

    // stage beside the north pins
    shm_stage u_north (
        .clk       (clk),
        .in_valid  (shm_in_valid),
        .in_addr   (shm_in_addr),
        .in_wdata  (shm_in_wdata),
        .in_strb   (shm_in_strb),
        .out_valid (mid_valid),
        .out_addr  (mid_addr),
        .out_wdata (mid_wdata),
        .out_strb  (mid_strb)
    );

    // stage beside the south pins
    shm_stage u_south (
        .clk       (clk),
        .in_valid  (mid_valid),
        .in_addr   (mid_addr),
        .in_wdata  (mid_wdata),
        .in_strb   (mid_strb),
        .out_valid (shm_out_valid),
        .out_addr  (shm_out_addr),
        .out_wdata (shm_out_wdata),
        .out_strb  (shm_out_strb)
    );

endmodule
