// Models of the cells that the Liberty import leaves out or gets wrong for shift

// Clock gate with test enable, latch open while CLK is low
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

// Lockup latch, open while GATE_N is low
module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;

  reg state;

  always_latch begin
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  end

  assign Q = state;
endmodule
