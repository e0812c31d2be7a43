// Functional reference for the capture rounds: flops set directly, one pulse, flops read directly

`timescale 1ns/1ps

module capture_reference_tb;
  logic core_clock;
  logic ring_clock;
  logic reset_n;
  logic test_mode;
  logic scan_en;

  `include "scan_dut.svh"
  `include "scan_memories.svh"

  localparam real HALF_PERIOD = 20.0;
  localparam int ROUNDS = 2;
  logic load_bits [ROUNDS * CHAINS * MAX_LENGTH];
  string load_path;
  string result_path;
  int results;

  function automatic logic load_bit(int round, int c, int i);
    return load_bits[(round * CHAINS + c) * MAX_LENGTH + i];
  endfunction

  // set_state(round): every flop of the netlist from the round's load
  `include "reference_state.svh"

  initial begin
    core_clock = 1'b0;
    ring_clock = 1'b0;
    reset_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("load=%s", load_path) || !$value$plusargs("results=%s", result_path)) begin
      $error("give +load= and +results=");
      $finish;
    end
    $readmemb(load_path, load_bits);
    results = $fopen(result_path, "w");
    preset_memories();
    #(HALF_PERIOD);

    for (int round = 0; round < ROUNDS; round++) begin
      set_state(round);
      #(HALF_PERIOD);
      if (round == 0) core_clock = 1'b1;
      else ring_clock = 1'b1;
      #(HALF_PERIOD);
      core_clock = 1'b0;
      ring_clock = 1'b0;
      #(HALF_PERIOD);
      for (int c = 0; c < CHAINS; c++) begin
        for (int i = 0; i < LENGTH[c]; i++) $fdisplay(results, "%0d %0d %0d %b", round, c, i, chain_state[c][i]);
      end
    end
    $fclose(results);
    $display("REFERENCE DONE");
    $finish;
  end
endmodule
