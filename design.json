{
  "top": "mte",
  "files": [
    "rtl/wrap_clock_gate.sv",
    "rtl/wrap_reset_sync.sv",
    "rtl/wrap_sram_1p_256x32.sv",
    "rtl/wrap_sram_1p_512x32.sv",
    "rtl/wrap_sram_1p_64x64.sv",
    "rtl/wrap_sram_2p_256x32.sv",
    "rtl/wrap_sync.sv",
    "rtl/fe_sincos_table.sv",
    "rtl/fe_unit.sv",
    "rtl/fft_addsub.sv",
    "rtl/fft_bank.sv",
    "rtl/fft_control.sv",
    "rtl/fft_crossbar.sv",
    "rtl/fft_loader.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_unit.sv",
    "rtl/loop_filter.sv",
    "rtl/loop_search.sv",
    "rtl/loop_wake.sv",
    "rtl/meas_mul16.sv",
    "rtl/meas_cmul.sv",
    "rtl/meas_unit.sv",
    "rtl/nrs_gold_masks.sv",
    "rtl/nrs_unit.sv",
    "rtl/rpt_unit.sv",
    "rtl/rring_core.sv",
    "rtl/rring_node.sv",
    "rtl/sched_control.sv",
    "rtl/sched_timebase.sv",
    "rtl/sched_unit.sv",
    "rtl/shm_stage.sv",
    "rtl/shm_pipe.sv",
    "rtl/smp_ring.sv",
    "rtl/mte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "clk_ring",
      "period_ns": 26.0417,
      "target_ns": 26.0417
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mte_tb",
    "files": [
      "build/src/tb/mte_tb_shm.sv",
      "build/src/tb/mte_tb_ring.sv",
      "build/src/tb/mte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=overflow",
      "+test=wake_after_reset",
      "+test=wake_hold",
      "+test=stall_wake",
      "+test=search_count"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mte_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
