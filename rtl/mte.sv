// NB-IoT cell measurement and tracking engine, top level
module mte #(
    parameter int NUM_BUTTERFLIES = 2
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_ring,
    input  logic        rst_ring_n,

    input  logic [31:0] rf_iq,
    input  logic        rf_iq_valid,
    output logic [23:0] rf_freq_word,
    output logic [15:0] rf_timing_adjust,
    output logic        rf_timing_adjust_valid,

    output logic [31:0] dsp_report_data,
    output logic        dsp_report_valid,
    input  logic        dsp_report_ready,
    input  logic        dsp_wake,
    input  logic [23:0] dsp_sleep_count,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        shm_in_valid,
    input  logic [23:0] shm_in_addr,
    input  logic [63:0] shm_in_wdata,
    input  logic [7:0]  shm_in_strb,
    output logic        shm_out_valid,
    output logic [23:0] shm_out_addr,
    output logic [63:0] shm_out_wdata,
    output logic [7:0]  shm_out_strb,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // The chains are stitched in the layout, so scan_in stays unread and
    // scan_out is tied low until then.
    assign scan_out = 4'd0;

    // resets
    logic core_rst_n;
    logic ring_rst_n;

    wrap_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    wrap_reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_pin_n (rst_ring_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n)
    );

    // configuration
    logic         cfg_track_en;
    logic         cfg_loop_en;
    logic         cfg_report_en;
    logic [3:0]   cfg_kf;
    logic [3:0]   cfg_kt;
    logic [3:0]   cfg_kc;
    logic [3:0]   cfg_report_interval;
    logic [23:0]  cfg_freq_init;
    logic [143:0] cfg_cell_pci;
    logic [15:0]  cfg_cell_en;
    logic         cfg_cell_event;
    logic         cfg_cell_event_hi;
    logic [3:0]   cfg_cell_event_idx;
    logic         cfg_reload_done;

    // front end and sample ring
    logic         accept;
    logic [23:0]  tb_abs;
    logic [4:0]   tb_slot;
    logic [9:0]   tb_spos;
    logic         tb_write;
    logic [23:0]  freq_word;
    logic         nco_load;
    logic [23:0]  nco_load_value;
    logic [23:0]  nco_phase;
    logic         smp_valid;
    logic [31:0]  smp_data;
    logic [23:0]  smp_abs;
    logic [4:0]   smp_slot;
    logic [9:0]   smp_spos;
    logic         smp_write;
    logic         wr_event;
    logic [23:0]  wr_abs;
    logic [4:0]   wr_slot;
    logic [9:0]   wr_spos;
    logic [8:0]   wr_addr;

    // transform
    logic         fft_start;
    logic [8:0]   fft_start_addr;
    logic [2:0]   fft_buf;
    logic         fft_busy;
    logic         fft_done;
    logic [15:0]  fft_cycles;
    logic         ring_rd_en;
    logic [8:0]   ring_rd_addr;
    logic [31:0]  ring_rd_data;
    logic         bin_rd_en;
    logic [2:0]   bin_rd_buf;
    logic [6:0]   bin_rd_idx;
    logic         bin_rd_ready;
    logic [31:0]  bin_rd_data;

    // NRS store
    logic         fill_req;
    logic [3:0]   fill_cell;
    logic [8:0]   fill_pci;
    logic         drop;
    logic [3:0]   drop_cell;
    logic [15:0]  filled;
    logic         fill_busy;
    logic [47:0]  vshift_all;
    logic [143:0] filled_pci;
    logic         nrs_rd_en;
    logic [3:0]   nrs_rd_cell;
    logic [4:0]   nrs_rd_slot;
    logic [7:0]   nrs_rd_bits;

    // measurement commands
    logic         cmd_valid;
    logic [1:0]   cmd_op;
    logic [2:0]   cmd_b5;
    logic [2:0]   cmd_b6;
    logic [4:0]   cmd_slot;
    logic         cmd_complete;
    logic [15:0]  cmd_active;
    logic [15:0]  cmd_report_mask;
    logic [15:0]  cmd_next_active;
    logic         meas_busy;
    logic signed [39:0] metric;
    logic [35:0]  metric_s2;
    logic         metric_data;
    logic         metric_valid;
    logic         loop_valid;
    logic [15:0]  e_f;
    logic [15:0]  e_t;

    // reports
    logic         meas_push;
    logic [31:0]  meas_word;
    logic         srch_push;
    logic [31:0]  srch_word;
    logic         rpt_space;

    // status
    logic [1:0]   stat_state;
    logic [7:0]   stat_search_offset;
    logic [7:0]   stat_overruns;
    logic [15:0]  stat_xform_max;
    logic [7:0]   stat_searches;
    logic [63:0]  status_regs;

    // ring crossings
    logic         config_req;
    logic         config_ack;
    logic [5:0]   config_addr;
    logic [7:0]   config_data;
    logic         status_req;
    logic         status_ack;
    logic [2:0]   status_addr;
    logic [7:0]   status_data;
    logic         core_ready;
    logic         ring_ready;

    fe_unit u_fe (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .rf_iq          (rf_iq),
        .rf_iq_valid    (rf_iq_valid),
        .accept         (accept),
        .tb_abs         (tb_abs),
        .tb_slot        (tb_slot),
        .tb_spos        (tb_spos),
        .tb_write       (tb_write),
        .freq_word      (freq_word),
        .nco_load       (nco_load),
        .nco_load_value (nco_load_value),
        .nco_phase      (nco_phase),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .smp_abs        (smp_abs),
        .smp_slot       (smp_slot),
        .smp_spos       (smp_spos),
        .smp_write      (smp_write)
    );

    smp_ring u_smp (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .in_valid (smp_valid),
        .in_data  (smp_data),
        .in_abs   (smp_abs),
        .in_slot  (smp_slot),
        .in_spos  (smp_spos),
        .in_write (smp_write),
        .wr_event (wr_event),
        .wr_abs   (wr_abs),
        .wr_slot  (wr_slot),
        .wr_spos  (wr_spos),
        .wr_addr  (wr_addr),
        .rd_en    (ring_rd_en),
        .rd_addr  (ring_rd_addr),
        .rd_data  (ring_rd_data)
    );

    fft_unit #(
        .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
    ) u_fft (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (fft_start),
        .start_addr   (fft_start_addr),
        .buf_sel      (fft_buf),
        .busy         (fft_busy),
        .done         (fft_done),
        .cycles       (fft_cycles),
        .ring_rd_en   (ring_rd_en),
        .ring_rd_addr (ring_rd_addr),
        .ring_rd_data (ring_rd_data),
        .bin_rd_en    (bin_rd_en),
        .bin_rd_buf   (bin_rd_buf),
        .bin_rd_idx   (bin_rd_idx),
        .bin_rd_ready (bin_rd_ready),
        .bin_rd_data  (bin_rd_data)
    );

    // cell events to the NRS store
    // Enabling a cell fills its sequences, and any other change of its
    // registers drops them until the next fill.
    assign fill_req = cfg_cell_event && cfg_cell_event_hi && cfg_cell_en[cfg_cell_event_idx];
    assign fill_cell = cfg_cell_event_idx;
    assign fill_pci = cfg_cell_pci[9 * cfg_cell_event_idx +: 9];
    assign drop = cfg_cell_event && !fill_req;
    assign drop_cell = cfg_cell_event_idx;

    nrs_unit u_nrs (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .fill_req   (fill_req),
        .fill_cell  (fill_cell),
        .fill_pci   (fill_pci),
        .drop       (drop),
        .drop_cell  (drop_cell),
        .filled     (filled),
        .fill_busy  (fill_busy),
        .vshift_all (vshift_all),
        .filled_pci (filled_pci),
        .rd_en      (nrs_rd_en),
        .rd_cell    (nrs_rd_cell),
        .rd_slot    (nrs_rd_slot),
        .rd_bits    (nrs_rd_bits)
    );

    meas_unit u_meas (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .cmd_valid       (cmd_valid),
        .cmd_op          (cmd_op),
        .cmd_b5          (cmd_b5),
        .cmd_b6          (cmd_b6),
        .cmd_slot        (cmd_slot),
        .cmd_complete    (cmd_complete),
        .cmd_active      (cmd_active),
        .cmd_report_mask (cmd_report_mask),
        .cmd_next_active (cmd_next_active),
        .busy            (meas_busy),
        .metric          (metric),
        .metric_s2       (metric_s2),
        .metric_data     (metric_data),
        .metric_valid    (metric_valid),
        .loop_valid      (loop_valid),
        .e_f             (e_f),
        .e_t             (e_t),
        .filled_pci      (filled_pci),
        .vshift_all      (vshift_all),
        .bin_rd_en       (bin_rd_en),
        .bin_rd_buf      (bin_rd_buf),
        .bin_rd_idx      (bin_rd_idx),
        .bin_rd_ready    (bin_rd_ready),
        .bin_rd_data     (bin_rd_data),
        .nrs_rd_en       (nrs_rd_en),
        .nrs_rd_cell     (nrs_rd_cell),
        .nrs_rd_slot     (nrs_rd_slot),
        .nrs_rd_bits     (nrs_rd_bits),
        .rpt_push        (meas_push),
        .rpt_word        (meas_word),
        .rpt_space       (rpt_space)
    );

    sched_unit u_sched (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .dsp_wake               (dsp_wake),
        .dsp_sleep_count        (dsp_sleep_count),
        .rf_freq_word           (rf_freq_word),
        .rf_timing_adjust       (rf_timing_adjust),
        .rf_timing_adjust_valid (rf_timing_adjust_valid),
        .cfg_track_en           (cfg_track_en),
        .cfg_loop_en            (cfg_loop_en),
        .cfg_report_en          (cfg_report_en),
        .cfg_kf                 (cfg_kf),
        .cfg_kt                 (cfg_kt),
        .cfg_kc                 (cfg_kc),
        .cfg_report_interval    (cfg_report_interval),
        .cfg_freq_init          (cfg_freq_init),
        .cfg_cell_en            (cfg_cell_en),
        .filled                 (filled),
        .accept                 (accept),
        .tb_abs                 (tb_abs),
        .tb_slot                (tb_slot),
        .tb_spos                (tb_spos),
        .tb_write               (tb_write),
        .freq_word              (freq_word),
        .nco_load               (nco_load),
        .nco_load_value         (nco_load_value),
        .nco_phase              (nco_phase),
        .wr_event               (wr_event),
        .wr_abs                 (wr_abs),
        .wr_slot                (wr_slot),
        .wr_spos                (wr_spos),
        .wr_addr                (wr_addr),
        .fft_start              (fft_start),
        .fft_start_addr         (fft_start_addr),
        .fft_buf                (fft_buf),
        .fft_busy               (fft_busy),
        .fft_done               (fft_done),
        .fft_cycles             (fft_cycles),
        .cmd_valid              (cmd_valid),
        .cmd_op                 (cmd_op),
        .cmd_b5                 (cmd_b5),
        .cmd_b6                 (cmd_b6),
        .cmd_slot               (cmd_slot),
        .cmd_complete           (cmd_complete),
        .cmd_active             (cmd_active),
        .cmd_report_mask        (cmd_report_mask),
        .cmd_next_active        (cmd_next_active),
        .meas_busy              (meas_busy),
        .metric                 (metric),
        .metric_s2              (metric_s2),
        .metric_data            (metric_data),
        .metric_valid           (metric_valid),
        .loop_valid             (loop_valid),
        .e_f                    (e_f),
        .e_t                    (e_t),
        .srch_push              (srch_push),
        .srch_word              (srch_word),
        .rpt_space              (rpt_space),
        .stat_state             (stat_state),
        .stat_search_offset     (stat_search_offset),
        .stat_overruns          (stat_overruns),
        .stat_xform_max         (stat_xform_max),
        .stat_searches          (stat_searches)
    );

    rpt_unit u_rpt (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .meas_push        (meas_push),
        .meas_word        (meas_word),
        .srch_push        (srch_push),
        .srch_word        (srch_word),
        .space            (rpt_space),
        .dsp_report_ready (dsp_report_ready),
        .dsp_report_data  (dsp_report_data),
        .dsp_report_valid (dsp_report_valid)
    );

    // status registers 0x30 to 0x37
    assign status_regs[7:0] = {4'd0, cfg_reload_done, fill_busy, stat_state};
    assign status_regs[15:8] = filled[7:0];
    assign status_regs[23:16] = filled[15:8];
    assign status_regs[31:24] = stat_search_offset;
    assign status_regs[39:32] = stat_overruns;
    assign status_regs[47:40] = stat_xform_max[7:0];
    assign status_regs[55:48] = stat_xform_max[15:8];
    assign status_regs[63:56] = stat_searches;

    rring_node u_rring_node (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .config_req     (config_req),
        .config_ack     (config_ack),
        .config_addr    (config_addr),
        .config_data    (config_data),
        .status_req     (status_req),
        .status_ack     (status_ack),
        .status_addr    (status_addr),
        .status_data    (status_data),
        .core_ready     (core_ready),
        .ring_ready     (ring_ready)
    );

    rring_core u_rring_core (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .config_req          (config_req),
        .config_ack          (config_ack),
        .config_addr         (config_addr),
        .config_data         (config_data),
        .status_req          (status_req),
        .status_ack          (status_ack),
        .status_addr         (status_addr),
        .status_data         (status_data),
        .core_ready          (core_ready),
        .ring_ready          (ring_ready),
        .status_regs         (status_regs),
        .cfg_track_en        (cfg_track_en),
        .cfg_loop_en         (cfg_loop_en),
        .cfg_report_en       (cfg_report_en),
        .cfg_kf              (cfg_kf),
        .cfg_kt              (cfg_kt),
        .cfg_kc              (cfg_kc),
        .cfg_report_interval (cfg_report_interval),
        .cfg_freq_init       (cfg_freq_init),
        .cfg_cell_pci        (cfg_cell_pci),
        .cfg_cell_en         (cfg_cell_en),
        .cfg_cell_event      (cfg_cell_event),
        .cfg_cell_event_hi   (cfg_cell_event_hi),
        .cfg_cell_event_idx  (cfg_cell_event_idx),
        .cfg_reload_done     (cfg_reload_done)
    );

    shm_pipe u_shm (
        .clk           (clk_core),
        .shm_in_valid  (shm_in_valid),
        .shm_in_addr   (shm_in_addr),
        .shm_in_wdata  (shm_in_wdata),
        .shm_in_strb   (shm_in_strb),
        .shm_out_valid (shm_out_valid),
        .shm_out_addr  (shm_out_addr),
        .shm_out_wdata (shm_out_wdata),
        .shm_out_strb  (shm_out_strb)
    );

endmodule
