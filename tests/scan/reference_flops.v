// Scan flops as the functional logic sees them, with a state that the testbench sets

// Q only, for sg13g2_sdfrbpq_1 and _2
module reference_sdfrbpq (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  end

  assign Q = state;
endmodule

// Q and Q_N, for sg13g2_sdfrbp_1 and _2
module reference_sdfrbp (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q;
  output Q_N;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) state <= 1'b0;
    else state <= D;
  end

  assign Q = state;
  assign Q_N = ~state;
endmodule
