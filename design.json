{
  "top": "vsetin_rfi",
  "files": [
    "rtl/rfi_lanes_pkg.sv",
    "rtl/rfi_pkg.sv",
    "rtl/rfi_solver_map_pkg.sv",
    "rtl/ihp/rfi_sram_512x64.sv",
    "rtl/ihp/rfi_clock_gate.sv",
    "rtl/rfi_sync.sv",
    "rtl/rfi_reset_sync.sv",
    "rtl/rfi_fp_mul.sv",
    "rtl/rfi_fp_add.sv",
    "rtl/rfi_fp_from_int.sv",
    "rtl/rfi_xcov_lane.sv",
    "rtl/rfi_xcov_store.sv",
    "rtl/rfi_weight_former.sv",
    "rtl/rfi_weight_cache.sv",
    "rtl/rfi_subtract_lane.sv",
    "rtl/rfi_partition.sv",
    "rtl/rfi_rsqrt_seed.sv",
    "rtl/rfi_solver_program.sv",
    "rtl/rfi_solver.sv",
    "rtl/rfi_input_stage.sv",
    "rtl/rfi_sequencer.sv",
    "rtl/rfi_refcov.sv",
    "rtl/rfi_apb_bridge.sv",
    "rtl/rfi_apb_regs.sv",
    "rtl/rfi_output_stage.sv",
    "rtl/vsetin_rfi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsetin_rfi_tb",
    "files": [
      "tb/rfi_tb_pkg.sv",
      "tb/rfi_tb_beat_monitor.sv",
      "tb/vsetin_rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=int2",
      "+test=overrun",
      "+test=singular",
      "+test=restart_toggle",
      "+test=registers",
      "+test=readback +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_both +seed=5",
      "+test=hold +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rfi_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsetin_rfi.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
