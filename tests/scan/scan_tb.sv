// Shift through every scan chain of a stitched netlist, then load, capture and unload

`timescale 1ns/1ps

module scan_tb;
  logic core_clock;
  logic ring_clock;
  logic reset_n;
  logic test_mode;
  logic scan_en;

  // chain lengths, the netlist instance and each chain's flop outputs
  `include "scan_dut.svh"
  `include "scan_memories.svh"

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

  // One shift cycle on both clocks from the same tester edge, with scan_out
  // sampled before the edge
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(HALF_PERIOD / 2);
    seen = scan_out;
    #(HALF_PERIOD / 2);
    core_clock = 1'b1;
    ring_clock = 1'b1;
    #(HALF_PERIOD);
    core_clock = 1'b0;
    ring_clock = 1'b0;
  endtask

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
  // cycle counts them exactly. Counting starts once the longest chain is
  // full, because a flop that is still unknown would count as quiet.
  localparam int COUNTED = SHIFTS - MAX_LENGTH;
  string activity;
  int toggles [CHAINS][MAX_LENGTH];
  int high_cycles [CHAINS][MAX_LENGTH];
  logic [MAX_LENGTH-1:0] previous [CHAINS];

  task automatic count_activity(int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) begin
        if (cycle > MAX_LENGTH && chain_state[c][i] !== previous[c][i]) toggles[c][i]++;
        if (chain_state[c][i] === 1'b1) high_cycles[c][i]++;
      end
      previous[c] = chain_state[c];
    end
  endtask

  task automatic write_activity(string path);
    int file = $fopen(path, "w");
    $fdisplay(file, "cycles %0d period_ns %0.1f", COUNTED, 2 * HALF_PERIOD);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) $fdisplay(file, "%0d %0d %0d %0d", c, i, toggles[c][i], high_cycles[c][i]);
    end
    $fclose(file);
  endtask

  // Capture rounds: round 0 pulses clk_core alone, round 1 clk_ring alone
  localparam int ROUNDS = 2;
  logic load_bits [ROUNDS * CHAINS * MAX_LENGTH];
  logic [MAX_LENGTH-1:0] captured [CHAINS];
  logic [MAX_LENGTH-1:0] unloaded [CHAINS];
  string load_path;
  string result_path;
  int results;

  function automatic logic load_bit(int round, int c, int i);
    return load_bits[(round * CHAINS + c) * MAX_LENGTH + i];
  endfunction

  // One pass of MAX_LENGTH shifts: round r goes in and round r - 1 comes
  // out, flop LENGTH - 1 first
  task automatic load_and_unload(int round);
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    for (int t = 0; t < MAX_LENGTH; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        automatic int i = MAX_LENGTH - 1 - t;
        bits[c] = (round < ROUNDS && i < LENGTH[c]) ? load_bit(round, c, i) : 1'b0;
      end
      shift_cycle(bits, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (t < LENGTH[c]) unloaded[c][LENGTH[c] - 1 - t] = seen[c];
      end
    end
  endtask

  task automatic check_load(int round);
    for (int c = 0; c < CHAINS; c++) begin
      int wrong = 0;
      for (int i = 0; i < LENGTH[c]; i++) begin
        if (chain_state[c][i] !== load_bit(round, c, i)) wrong++;
      end
      $display("round %0d chain %0d load: %0d of %0d flops as loaded", round, c, LENGTH[c] - wrong, LENGTH[c]);
      if (wrong != 0) failures++;
    end
  endtask

  // scan_en falls and rises while both clocks are low, so the clock gates'
  // latches take their functional enable before the pulse.
  task automatic capture(int round);
    scan_en = 1'b0;
    #(HALF_PERIOD);
    if (round == 0) core_clock = 1'b1;
    else ring_clock = 1'b1;
    #(HALF_PERIOD);
    core_clock = 1'b0;
    ring_clock = 1'b0;
    #(HALF_PERIOD);
    for (int c = 0; c < CHAINS; c++) captured[c] = chain_state[c];
    scan_en = 1'b1;
    #(HALF_PERIOD);
  endtask

  task automatic write_round(int round);
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) $fdisplay(results, "%0d %0d %0d %b %b", round, c, i, unloaded[c][i], captured[c][i]);
    end
  endtask

  initial begin
    core_clock = 1'b0;
    ring_clock = 1'b0;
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
    preset_memories();
    #(HALF_PERIOD);

    // Shift, both clocks from the same tester edge
    for (int t = 0; t < SHIFTS; t++) begin
      logic [CHAINS-1:0] bits;
      logic [CHAINS-1:0] seen;
      for (int c = 0; c < CHAINS; c++) bits[c] = pattern[c][t];
      shift_cycle(bits, seen);
      for (int c = 0; c < CHAINS; c++) observed[c][t] = seen[c];
      if (t >= MAX_LENGTH) count_activity(t);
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

    // Load, capture and unload
    if ($value$plusargs("load=%s", load_path) && $value$plusargs("results=%s", result_path)) begin
      $readmemb(load_path, load_bits);
      results = $fopen(result_path, "w");
      for (int round = 0; round <= ROUNDS; round++) begin
        load_and_unload(round);
        if (round > 0) write_round(round - 1);
        if (round < ROUNDS) begin
          check_load(round);
          capture(round);
        end
      end
      $fclose(results);
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d checks failed", failures);
    $finish;
  end
endmodule
