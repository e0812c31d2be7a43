// Four-state check that no control output of mte is unknown after each reset

`timescale 1ns/1ps

module xcheck_tb;
  localparam real CORE_HALF = 4.3403;
  localparam real RING_HALF = 13.02085;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;

  logic [31:0] rf_iq;
  logic rf_iq_valid;
  wire [23:0] rf_freq_word;
  wire [15:0] rf_timing_adjust;
  wire rf_timing_adjust_valid;

  wire [31:0] dsp_report_data;
  wire dsp_report_valid;
  logic dsp_report_ready;
  logic dsp_wake;
  logic [23:0] dsp_sleep_count;

  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  logic shm_in_valid;
  logic [23:0] shm_in_addr;
  logic [63:0] shm_in_wdata;
  logic [7:0] shm_in_strb;
  wire shm_out_valid;
  wire [23:0] shm_out_addr;
  wire [63:0] shm_out_wdata;
  wire [7:0] shm_out_strb;

  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  mte dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // Defined inputs, random from cycle to cycle
  bit inputs_defined = 0;

  always @(negedge clk_core) begin
    if (inputs_defined) begin
      rf_iq <= $urandom;
      rf_iq_valid <= 1'b0;
      dsp_report_ready <= $urandom_range(1);
      dsp_wake <= 1'b0;
      dsp_sleep_count <= $urandom;
      shm_in_valid <= $urandom_range(1);
      shm_in_addr <= $urandom;
      shm_in_wdata <= {$urandom, $urandom};
      shm_in_strb <= $urandom;
    end
  end

  always @(negedge clk_ring) begin
    if (inputs_defined) begin
      ring_in_valid <= $urandom_range(1);
      ring_in_data <= $urandom;
    end
  end

  // Checks, on the falling edge of each output's clock
  bit checking = 0;
  int unknowns = 0;
  int checks = 0;
  logic [1:0] shm_in_known = 2'b00;

  always @(posedge clk_core) shm_in_known <= {shm_in_known[0], !$isunknown(shm_in_valid)};

  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(rf_timing_adjust_valid)) begin
        unknowns++;
        $error("rf_timing_adjust_valid is unknown at %0t", $realtime);
      end
      if ($isunknown(dsp_report_valid)) begin
        unknowns++;
        $error("dsp_report_valid is unknown at %0t", $realtime);
      end
    end
    if (shm_in_known == 2'b11 && $isunknown(shm_out_valid)) begin
      unknowns++;
      $error("shm_out_valid is unknown at %0t, two cycles after a defined shm_in_valid", $realtime);
    end
  end

  always @(negedge clk_ring) begin
    if (checking && $isunknown(ring_out_valid)) begin
      unknowns++;
      $error("ring_out_valid is unknown at %0t", $realtime);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    // Both resets from the start, the other inputs unknown for a few cycles
    {rf_iq, rf_iq_valid, dsp_report_ready, dsp_wake, dsp_sleep_count} = 'x;
    {ring_in_data, ring_in_valid} = 'x;
    {shm_in_valid, shm_in_addr, shm_in_wdata, shm_in_strb} = 'x;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;
    core_cycles(2);
    #1 checking = 1;
    core_cycles(2);
    inputs_defined = 1;
    core_cycles(12);
    #2.7 rst_core_n = 1'b1;
    #5.1 rst_ring_n = 1'b1;
    core_cycles(60);
    $display("both resets: %0d unknown outputs so far", unknowns);

    // clk_core domain alone, in the middle of a ring cycle
    #3.3 rst_core_n = 1'b0;
    core_cycles(6);
    #1.9 rst_core_n = 1'b1;
    core_cycles(60);
    $display("core reset: %0d unknown outputs so far", unknowns);

    // clk_ring domain alone
    #7.7 rst_ring_n = 1'b0;
    core_cycles(9);
    #4.1 rst_ring_n = 1'b1;
    core_cycles(60);
    $display("ring reset: %0d unknown outputs so far", unknowns);

    if (unknowns == 0 && checks > 0) $display("XCHECK PASS: %0d core cycles checked", checks);
    else $error("XCHECK FAIL: %0d unknown outputs in %0d core cycles", unknowns, checks);
    $finish;
  end
endmodule
