{
  "top": "batiste_fmt",
  "files": [
    "rtl/fmt_sync.sv",
    "rtl/fmt_reset_sync.sv",
    "rtl/fmt_reset_cross.sv",
    "rtl/fmt_clock_gate.sv",
    "rtl/fmt_sram_2p512x32.sv",
    "rtl/fmt_sram_1p256x64.sv",
    "rtl/fmt_sram_1p64x64.sv",
    "rtl/fmt_fill.sv",
    "rtl/fmt_prefetch.sv",
    "rtl/fmt_sequencer.sv",
    "rtl/fmt_replay.sv",
    "rtl/fmt_formatter.sv",
    "rtl/fmt_compare.sv",
    "rtl/fmt_capture.sv",
    "rtl/fmt_reg_bridge.sv",
    "rtl/fmt_regs.sv",
    "rtl/batiste_fmt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "vec_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "vec_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "batiste_fmt_tb",
    "files": ["model/fmt_model.sv", "tb/fmt_patterns.sv", "tb/batiste_fmt_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=branch_replay",
      "+test=match_edges",
      "+test=vec_reset",
      "+test=reg_reset",
      "+test=deskew",
      "+test=round_trip",
      "+test=pattern_errors",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cross_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fmt_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/batiste_fmt_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
