{
  "top": "termite_woc",
  "files": [
    "rtl/woc_pkg.sv",
    "rtl/woc_clock_gate.sv",
    "rtl/woc_reset_sync.sv",
    "rtl/woc_sram_64x256.sv",
    "rtl/woc_rf_64x64.sv",
    "rtl/woc_sram_256x32.sv",
    "rtl/woc_ingress.sv",
    "rtl/woc_write_xbar.sv",
    "rtl/woc_bank.sv",
    "rtl/woc_read_xbar.sv",
    "rtl/woc_order.sv",
    "rtl/woc_sched.sv",
    "rtl/woc_egress.sv",
    "rtl/woc_ahb.sv",
    "rtl/termite_woc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "termite_woc_tb",
    "files": ["tb/woc_ref_model.sv", "tb/termite_woc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=fences",
      "+test=limits",
      "+test=reset",
      "+test=ahb",
      "+test=window",
      "+test=go_limit",
      "+test=link_stall +seed=9",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/woc_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/termite_woc.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
