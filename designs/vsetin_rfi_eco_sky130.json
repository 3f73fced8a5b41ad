{
  "top": "vsetin_rfi",
  "files": [
    "build/vsetin_rfi_eco/src/rtl/rfi_lanes_pkg.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_pkg.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_solver_map_pkg.sv",
    "build/vsetin_rfi_eco/src/rtl/sky130/rfi_sram_512x64.sv",
    "build/vsetin_rfi_eco/src/rtl/sky130/rfi_clock_gate.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_sync.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_reset_sync.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_fp_mul.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_fp_add.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_fp_from_int.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_xcov_lane.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_xcov_store.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_weight_former.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_weight_cache.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_subtract_lane.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_partition.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_rsqrt_seed.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_solver_program.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_solver.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_input_stage.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_sequencer.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_refcov.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_apb_bridge.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_apb_regs.sv",
    "build/vsetin_rfi_eco/src/rtl/rfi_output_stage.sv",
    "build/vsetin_rfi_eco/src/rtl/vsetin_rfi.sv"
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
      "build/vsetin_rfi_eco/src/tb/rfi_tb_pkg.sv",
      "build/vsetin_rfi_eco/src/tb/rfi_tb_beat_monitor.sv",
      "build/vsetin_rfi_eco/src/tb/vsetin_rfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vsetin_rfi_eco/src/tests/cases"
    ],
    "seconds": 24,
    "plusargs": [
      "+test=workload +cases=build/vsetin_rfi_eco/src/tests/cases",
      "+test=int2 +cases=build/vsetin_rfi_eco/src/tests/cases",
      "+test=overrun +cases=build/vsetin_rfi_eco/src/tests/cases",
      "+test=singular +cases=build/vsetin_rfi_eco/src/tests/cases",
      "+test=restart_toggle +cases=build/vsetin_rfi_eco/src/tests/cases",
      "+test=registers",
      "+test=readback +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_both +seed=5",
      "+test=hold +seed=6 +cases=build/vsetin_rfi_eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/vsetin_rfi_eco/src/model/rfi_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsetin_rfi_sky130.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
