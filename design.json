{
  "top": "mvr",
  "files": [
    "rtl/mvr_arith_pkg.sv",
    "rtl/mvr.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_ingest.sv",
    "rtl/mvr_lane.sv",
    "rtl/mvr_lane_control.sv",
    "rtl/mvr_lane_datapath.sv",
    "rtl/mvr_lane_step.sv",
    "rtl/mvr_line_store.sv",
    "rtl/mvr_packer.sv",
    "rtl/mvr_packer_queue.sv",
    "rtl/mvr_pass_through.sv",
    "rtl/mvr_patch_address.sv",
    "rtl/mvr_pixel_select.sv",
    "rtl/mvr_reset_sync.sv",
    "rtl/mvr_skid.sv",
    "rtl/mvr_sram_512x64.sv",
    "rtl/mvr_tree_dot.sv",
    "rtl/mvr_tree_reduce.sv",
    "rtl/mvr_tree_rows.sv",
    "rtl/mvr_window.sv"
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
      "tb/mvr_tb_pkg.sv",
      "tb/mvr_source.sv",
      "tb/mvr_scoreboard.sv",
      "tb/mvr_pass_check.sv",
      "tb/mvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_*.hex"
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
      "+test=golden"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
