{
  "top": "hawkmoth",
  "files": [
    "build/eco_fix_rtl/rtl/hm_sync.sv",
    "build/eco_fix_rtl/rtl/hm_reset_sync.sv",
    "build/eco_fix_rtl/rtl/hm_clock_gate.sv",
    "build/eco_fix_rtl/rtl/hm_sram.sv",
    "build/eco_fix_rtl/rtl/hm_layer_input.sv",
    "build/eco_fix_rtl/rtl/hm_window_decode.sv",
    "build/eco_fix_rtl/rtl/hm_over_stage.sv",
    "build/eco_fix_rtl/rtl/hm_blend_predict.sv",
    "build/eco_fix_rtl/rtl/hm_checker.sv",
    "build/eco_fix_rtl/rtl/hm_verdict.sv",
    "build/eco_fix_rtl/rtl/hm_region_match.sv",
    "build/eco_fix_rtl/rtl/hm_template_lane.sv",
    "build/eco_fix_rtl/rtl/hm_revision_strap.sv",
    "build/eco_fix_rtl/rtl/hm_regs.sv",
    "build/eco_fix_rtl/rtl/hm_reg_port.sv",
    "build/eco_fix_rtl/rtl/hawkmoth.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "rclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "prst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hawkmoth_tb",
    "files": ["build/eco_fix_bench/tb/hm_model_pkg.sv", "build/eco_fix_bench/tb/hm_scene_pkg.sv", "build/eco_fix_bench/tb/hawkmoth_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal",
      "+test=registers",
      "+test=geometry",
      "+test=reconfig",
      "+test=visibility",
      "+test=tap_early",
      "+test=tap_late",
      "+test=reset_pclk",
      "+test=reset_rclk",
      "+test=workload",
      "+test=frames",
      "+test=eco,release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hm_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
