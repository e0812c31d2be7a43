// Ports of a small mte, one or two on each side, for the abstract cases
module mte (clk_core, rst_core_n, rf_iq, dsp_report_ready, ring_out_valid, clk_ring, shm_in_valid,
    shm_out_valid, scan_en);
 input clk_core;
 input rst_core_n;
 input [1:0] rf_iq;
 input dsp_report_ready;
 output ring_out_valid;
 input clk_ring;
 input shm_in_valid;
 output shm_out_valid;
 input scan_en;
endmodule
