{
  "top": "jalori_rtb",
  "files": [
    "rtl/rtb_reset_sync.sv",
    "rtl/rtb_clock_gate.sv",
    "rtl/rtb_revision.sv",
    "rtl/rtb_sample_bank.sv",
    "rtl/rtb_capture.sv",
    "rtl/rtb_axi_regs.sv",
    "rtl/rtb_point_control.sv",
    "rtl/rtb_centre_select.sv",
    "rtl/rtb_sqrt.sv",
    "rtl/rtb_distance_unit.sv",
    "rtl/rtb_delay.sv",
    "rtl/rtb_lane.sv",
    "rtl/rtb_sum.sv",
    "rtl/jalori_rtb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "cfg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jalori_rtb_tb",
    "files": ["tb/jalori_rtb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=boundaries",
      "+test=capture",
      "+test=resets",
      "+test=axi",
      "+test=spacing",
      "+test=model",
      "+test=discards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtb_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jalori_rtb_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_point", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
