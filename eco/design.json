{
  "top": "mte",
  "files": [
    "build/eco/src/rtl/wrap_clock_gate.sv",
    "build/eco/src/rtl/wrap_reset_sync.sv",
    "build/eco/src/rtl/wrap_sram_1p_256x32.sv",
    "build/eco/src/rtl/wrap_sram_1p_512x32.sv",
    "build/eco/src/rtl/wrap_sram_1p_64x64.sv",
    "build/eco/src/rtl/wrap_sram_2p_256x32.sv",
    "build/eco/src/rtl/wrap_sync.sv",
    "build/eco/src/rtl/fe_sincos_table.sv",
    "build/eco/src/rtl/fe_unit.sv",
    "build/eco/src/rtl/fft_addsub.sv",
    "build/eco/src/rtl/fft_bank.sv",
    "build/eco/src/rtl/fft_control.sv",
    "build/eco/src/rtl/fft_crossbar.sv",
    "build/eco/src/rtl/fft_loader.sv",
    "build/eco/src/rtl/fft_twiddle_table.sv",
    "build/eco/src/rtl/fft_multiplier.sv",
    "build/eco/src/rtl/fft_unit.sv",
    "build/eco/src/rtl/loop_filter.sv",
    "build/eco/src/rtl/loop_search.sv",
    "build/eco/src/rtl/loop_wake.sv",
    "build/eco/src/rtl/meas_mul16.sv",
    "build/eco/src/rtl/meas_cmul.sv",
    "build/eco/src/rtl/meas_unit.sv",
    "build/eco/src/rtl/nrs_gold_masks.sv",
    "build/eco/src/rtl/nrs_unit.sv",
    "build/eco/src/rtl/rpt_unit.sv",
    "build/eco/src/rtl/rring_core.sv",
    "build/eco/src/rtl/rring_node.sv",
    "build/eco/src/rtl/sched_control.sv",
    "build/eco/src/rtl/sched_timebase.sv",
    "build/eco/src/rtl/sched_unit.sv",
    "build/eco/src/rtl/shm_stage.sv",
    "build/eco/src/rtl/shm_pipe.sv",
    "build/eco/src/rtl/smp_ring.sv",
    "build/eco/src/rtl/mte.sv"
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
      "build/eco/src/tb/mte_tb_shm.sv",
      "build/eco/src/tb/mte_tb_ring.sv",
      "build/eco/src/tb/mte_tb.sv"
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
