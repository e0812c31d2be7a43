module tiny (clk_core,
    rst_core_n,
    data_in,
    data_out);
 input clk_core;
 input rst_core_n;
 input data_in;
 output data_out;

 wire clknet_0_clk_core;
 wire gated_clock;
 wire enable;
 wire tie_low;

 sg13g2_buf_4 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_tielo tie_0 (.L_LO(tie_low));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(enable),
    .SCE(tie_low),
    .CLK(clknet_0_clk_core),
    .GCLK(gated_clock));
 sg13g2_sdfrbpq_1 \u_unit.enable_q$_DFF_PP0_  (.Q(enable),
    .CLK(clknet_0_clk_core),
    .RESET_B(rst_core_n),
    .SCD(tie_low),
    .SCE(tie_low),
    .D(data_in));
 sg13g2_sdfrbpq_1 \u_unit.data_q[0]$_DFFE_PP0P_  (.Q(data_out),
    .CLK(gated_clock),
    .RESET_B(rst_core_n),
    .SCD(enable),
    .SCE(tie_low),
    .D(data_in));
endmodule
