// Single-port SRAM with its read register beside the macro
module wrap_sram_1p_256x32 (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          en,
    input  logic          we,
    input  logic [8-1:0] addr,
    input  logic [32-1:0] wdata,
    output logic [32-1:0] rdata
);

    logic          access;
    logic          read_done;
    logic [32-1:0] dout;

    // Shift must neither write nor read the array
    assign access = en & ~scan_en;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

    // Read register, loaded in the cycle after a read
    // DOUT changes only on a read (A_REN is low on a write), so holding between
    // reads keeps the same word. The enable becomes a clock gate in synthesis,
    // which leaves no logic between DOUT and the D pins.
    always_ff @(posedge clk) begin
        read_done <= access & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            rdata <= dout;
        end
    end

endmodule
