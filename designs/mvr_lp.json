{
  "top": "mvr_lp",
  "files": [
    "build/eco/src/rtl/mvr_arith_pkg.sv",
    "build/eco/src/rtl/mvr.sv",
    "build/eco/src/rtl/mvr_clock_gate.sv",
    "build/eco/src/rtl/mvr_ingest.sv",
    "build/eco/src/rtl/mvr_lane.sv",
    "build/eco/src/rtl/mvr_lane_control.sv",
    "build/eco/src/rtl/mvr_lane_datapath.sv",
    "build/eco/src/rtl/mvr_lane_step.sv",
    "build/eco/src/rtl/mvr_line_store.sv",
    "build/eco/src/rtl/mvr_packer.sv",
    "build/eco/src/rtl/mvr_packer_queue.sv",
    "build/eco/src/rtl/mvr_pass_through.sv",
    "build/eco/src/rtl/mvr_patch_address.sv",
    "build/eco/src/rtl/mvr_pixel_select.sv",
    "build/eco/src/rtl/mvr_reset_sync.sv",
    "build/eco/src/rtl/mvr_skid.sv",
    "build/eco/src/rtl/mvr_sram_512x64.sv",
    "build/eco/src/rtl/mvr_tree_dot.sv",
    "build/eco/src/rtl/mvr_tree_reduce.sv",
    "build/eco/src/rtl/mvr_tree_rows.sv",
    "build/eco/src/rtl/mvr_window.sv",
    "build/eco/src/rtl/mvr_lp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_fabric",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mvr_tb",
    "files": [
      "build/eco/src/tb/mvr_tb_pkg.sv",
      "build/eco/src/tb/mvr_source.sv",
      "build/eco/src/tb/mvr_scoreboard.sv",
      "build/eco/src/tb/mvr_pass_check.sv",
      "build/eco/src/tb/mvr_tb.sv"
    ],
    "inc": [],
    "defines": {
      "MVR_TOP": "mvr_lp",
      "MVR_LANES": "4"
    },
    "data": [
      "build/eco/src/tests/cases/golden_*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=starve",
      "+test=edges",
      "+test=reconfig",
      "+test=reset",
      "+test=short",
      "+test=golden +cases=build/eco/src/tests/cases/",
      "+test=widths"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/model/mvr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_lp.mk",
    "sdc": [
      "constraints/mvr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvectors_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementing a Highly Parameterized Digital PIV System On Reconfigurable Hardware"
    ]
  }
}
