// Shift through every scan chain of a stitched netlist and read each flop back

`timescale 1ns/1ps

module scan_tb;
  logic tester_clock;
  logic reset_n;
  logic test_mode;
  logic scan_en;

  // chain lengths, the netlist instance and each chain's flop outputs
  `include "scan_dut.svh"

  localparam int SHIFTS = 2 * MAX_LENGTH + 32;
  localparam real HALF_PERIOD = 20.0;

  logic [SHIFTS-1:0] pattern [CHAINS];
  logic [SHIFTS-1:0] observed [CHAINS];
  int failures;

  // Each chain gets its own pseudo-random stream, so a chain joined to the
  // wrong scan_in or scan_out shows up as a mismatch.
  function automatic logic [SHIFTS-1:0] stream(int seed);
    logic [30:0] lfsr;
    lfsr = 31'h2545F491 ^ (31'(seed) * 31'h9E3779B);
    for (int t = 0; t < SHIFTS; t++) begin
      stream[t] = lfsr[30];
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
  endfunction

  // Flop i of a chain holds the bit shifted in i edges ago. Every edge
  // once the longest chain is full is checked, so that two flops out of
  // order are caught whatever the pattern.
  logic [MAX_LENGTH-1:0] flop_wrong [CHAINS];

  task automatic check_content(int edges);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) begin
        if (chain_state[c][i] !== pattern[c][edges - 1 - i]) flop_wrong[c][i] = 1'b1;
      end
    end
  endtask

  task automatic report_content();
    for (int c = 0; c < CHAINS; c++) begin
      int wrong = 0;
      for (int i = 0; i < LENGTH[c]; i++) begin
        if (flop_wrong[c][i]) begin
          if (wrong < 5) $display("chain %0d flop %0d does not follow the chain order", c, i);
          wrong++;
        end
      end
      $display("chain %0d content: %0d of %0d flops as ordered", c, LENGTH[c] - wrong, LENGTH[c]);
      if (wrong != 0) failures++;
    end
  endtask

  // The delay from scan_in to scan_out, in shift cycles
  function automatic int measured_length(int c);
    for (int lag = 1; lag < SHIFTS - 16; lag++) begin
      int wrong = 0;
      for (int t = lag; t < SHIFTS; t++) begin
        if (observed[c][t] !== pattern[c][t - lag]) wrong++;
      end
      if (wrong == 0) return lag;
    end
    return -1;
  endfunction

  // Toggles and high cycles of every flop during the shift, for the power
  // grid check. Flop outputs change only at the tester edge, so one sample a
  // cycle counts them exactly.
  string activity;
  int toggles [CHAINS][MAX_LENGTH];
  int high_cycles [CHAINS][MAX_LENGTH];
  logic [MAX_LENGTH-1:0] previous [CHAINS];

  task automatic count_activity(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) begin
        if (cycle > 0 && chain_state[c][i] !== previous[c][i]) toggles[c][i]++;
        if (chain_state[c][i] === 1'b1) high_cycles[c][i]++;
      end
      previous[c] = chain_state[c];
    end
  endtask

  task automatic write_activity(string path);
    int file = $fopen(path, "w");
    $fdisplay(file, "cycles %0d period_ns %0.1f", SHIFTS, 2 * HALF_PERIOD);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) $fdisplay(file, "%0d %0d %0d %0d", c, i, toggles[c][i], high_cycles[c][i]);
    end
    $fclose(file);
  endtask

  initial begin
    tester_clock = 1'b0;
    reset_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = stream(c + 1);
      flop_wrong[c] = '0;
      for (int i = 0; i < MAX_LENGTH; i++) begin
        toggles[c][i] = 0;
        high_cycles[c][i] = 0;
      end
    end
    #(HALF_PERIOD);

    // Shift, both clocks from the same tester edge
    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];
      #(HALF_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) observed[c][t] = scan_out[c];
      #(HALF_PERIOD / 2);
      tester_clock = 1'b1;
      #(HALF_PERIOD);
      tester_clock = 1'b0;
      count_activity(t);
      if (t >= MAX_LENGTH - 1) check_content(t + 1);
    end
    report_content();
    if ($value$plusargs("activity=%s", activity)) write_activity(activity);

    // Lengths from the flush
    for (int c = 0; c < CHAINS; c++) begin
      automatic int length = measured_length(c);
      $display("chain %0d length: %0d in the chain order, %0d measured", c, LENGTH[c], length);
      if (length != LENGTH[c]) failures++;
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d checks failed", failures);
    $finish;
  end
endmodule
