// Two-port SRAM bank: port A reads, port B writes
module wrap_sram_2p_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic        read_access;
    logic        write_access;
    logic [31:0] a_dout;
    logic [31:0] b_dout;

    // Shift must neither write nor read the array
    assign read_access = rd_en & ~scan_en;
    assign write_access = wr_en & ~scan_en;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_access),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'h0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h0),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (clk),
        .B_MEN       (write_access),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h0),
        .B_BIST_DIN  (32'h0),
        .B_BIST_BM   (32'h0)
    );

    // Read register, with no logic between DOUT and its D pins
    always_ff @(posedge clk) begin
        rd_data <= a_dout;
    end

endmodule
