// Four chains of four flops with logic between them: chain 1 behind a clock gate that a flop
// enables, chain 2 through clk_ring and back, with a lockup latch at each change of clock
module mte (clk_core, clk_ring, rst_core_n, rst_ring_n, test_mode, scan_en, scan_in, scan_out,
            rf_iq_valid, ring_in_valid, dsp_report_valid);
  input clk_core;
  input clk_ring;
  input rst_core_n;
  input rst_ring_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input rf_iq_valid;
  input ring_in_valid;
  output dsp_report_valid;

  wire gated_clock;
  wire lockup_in_q;
  wire lockup_out_q;

  // chain 0, clk_core
  sg13g2_sdfrbpq_1 \a[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(rf_iq_valid), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0));
  sg13g2_xor2_1 a1_logic (.A(a0), .B(a3), .X(a1_d));
  sg13g2_sdfrbpq_1 \a[1]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a1_d), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_inv_1 a2_logic (.A(a1), .Y(a2_d));
  sg13g2_sdfrbpq_1 \a[2]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a2_d), .SCD(a1), .SCE(scan_en), .Q(a2));
  sg13g2_nand2_1 a3_logic (.A(a2), .B(b0), .Y(a3_d));
  sg13g2_sdfrbpq_1 \a[3]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a3_d), .SCD(a2), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_buf_1 a3_buffer (.A(scan_out[0]), .X(a3));

  // chain 1, clk_core; b[0] opens the gate of b[1] to b[3]
  sg13g2_sdfrbpq_1 \b[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a2), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0));
  sg13g2_slgcp_1 gate (.GATE(b0), .SCE(scan_en), .CLK(clk_core), .GCLK(gated_clock));
  sg13g2_inv_1 b1_logic (.A(b1), .Y(b1_d));
  sg13g2_sdfrbpq_1 \b[1]$_DFF_P_  (.CLK(gated_clock), .RESET_B(rst_core_n), .D(b1_d), .SCD(b0), .SCE(scan_en), .Q(b1));
  sg13g2_and2_1 b2_logic (.A(b1), .B(a1), .X(b2_d));
  sg13g2_sdfrbpq_1 \b[2]$_DFF_P_  (.CLK(gated_clock), .RESET_B(rst_core_n), .D(b2_d), .SCD(b1), .SCE(scan_en), .Q(b2));
  sg13g2_or2_1 b3_logic (.A(b2), .B(a0), .X(b3_d));
  sg13g2_sdfrbpq_1 \b[3]$_DFF_P_  (.CLK(gated_clock), .RESET_B(rst_core_n), .D(b3_d), .SCD(b2), .SCE(scan_en), .Q(scan_out[1]));

  // chain 2, clk_core to clk_ring and back
  sg13g2_sdfrbpq_1 \c[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(a1), .SCD(scan_in[2]), .SCE(scan_en), .Q(c0));
  sg13g2_dllrq_1 lockup_in (.D(c0), .GATE_N(clk_core), .RESET_B(1'b1), .Q(lockup_in_q));
  sg13g2_sdfrbpq_1 \r[0]$_DFF_P_  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(c0), .SCD(lockup_in_q), .SCE(scan_en), .Q(r0));
  sg13g2_inv_1 r1_logic (.A(r1), .Y(r1_d));
  sg13g2_sdfrbpq_1 \r[1]$_DFF_P_  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(r1_d), .SCD(r0), .SCE(scan_en), .Q(r1));
  sg13g2_dllrq_1 lockup_out (.D(r1), .GATE_N(clk_ring), .RESET_B(1'b1), .Q(lockup_out_q));
  sg13g2_xor2_1 c1_logic (.A(r0), .B(ring_in_valid), .X(c1_d));
  sg13g2_sdfrbpq_1 \c[1]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(c1_d), .SCD(lockup_out_q), .SCE(scan_en), .Q(scan_out[2]));

  // chain 3, clk_core
  sg13g2_nor2_1 d0_logic (.A(a3), .B(b2), .Y(d0_d));
  sg13g2_sdfrbpq_1 \d[0]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(d0_d), .SCD(scan_in[3]), .SCE(scan_en), .Q(d0));
  sg13g2_sdfrbpq_1 \d[1]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(d0), .SCD(d0), .SCE(scan_en), .Q(d1));
  sg13g2_inv_1 d2_logic (.A(d1), .Y(d2_d));
  sg13g2_sdfrbpq_1 \d[2]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(d2_d), .SCD(d1), .SCE(scan_en), .Q(d2));
  sg13g2_sdfrbpq_1 \d[3]$_DFF_P_  (.CLK(clk_core), .RESET_B(rst_core_n), .D(d2), .SCD(d2), .SCE(scan_en), .Q(dsp_report_valid));
  sg13g2_buf_1 out_buffer (.A(dsp_report_valid), .X(scan_out[3]));
endmodule
