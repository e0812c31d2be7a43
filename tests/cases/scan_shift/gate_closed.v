// The clock gate of chain 1 ignores scan_en, so its flops stop during shift
module mte (clk_core, clk_ring, rst_core_n, rst_ring_n, test_mode, scan_en, scan_in, scan_out, rf_iq_valid, dsp_report_valid);
  input clk_core;
  input clk_ring;
  input rst_core_n;
  input rst_ring_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input rf_iq_valid;
  output dsp_report_valid;

  wire gated_clock;
  wire lockup_q;

  sg13g2_sdfrbpq_1 \a[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(rf_iq_valid), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbpq_1 \a[1]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a0), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_sdfrbpq_1 \a[2]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a1), .SCD(a1), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_slgcp_1 gate (.GATE(1'b0), .SCE(1'b0), .CLK(clk_core), .GCLK(gated_clock));
  sg13g2_sdfrbpq_1 \b[0]$_DFF_P_  (.CLK(gated_clock), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0));
  sg13g2_sdfrbpq_1 \b[1]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(b0), .SCD(b0), .SCE(scan_en), .Q(b1));
  sg13g2_sdfrbpq_1 \b[2]$_DFF_P_  (.CLK(gated_clock), .RESET_B(rst_core_n), .D(b1), .SCD(b1), .SCE(scan_en), .Q(scan_out[1]));

  sg13g2_sdfrbpq_1 \c[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(c0));
  sg13g2_dllrq_1 lockup (.D(c0), .GATE_N(clk_core), .RESET_B(1'b1), .Q(lockup_q));
  sg13g2_sdfrbpq_1 \c[1]$_DFF_P_  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(c0), .SCD(lockup_q), .SCE(scan_en), .Q(c1));
  sg13g2_sdfrbpq_1 \c[2]$_DFF_P_  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(c1), .SCD(c1), .SCE(scan_en), .Q(scan_out[2]));

  sg13g2_sdfrbpq_1 \d[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(d0));
  sg13g2_sdfrbpq_1 \d[1]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(d0), .SCD(d0), .SCE(scan_en), .Q(d1));
  sg13g2_sdfrbpq_1 \d[2]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(d1), .SCD(d1), .SCE(scan_en), .Q(dsp_report_valid));
  sg13g2_buf_1 out_buffer (.A(dsp_report_valid), .X(scan_out[3]));
endmodule
