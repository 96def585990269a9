{
  "top": "hornby_bira",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 10, "target_ns": 10},
    {"port": "tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hornby_bira_tb",
    "files": ["tb/hornby_bira_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench_*.hex"],
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_tap",
      "+test=power",
      "+test=patterns",
      "+test=latency",
      "+test=engines",
      "+test=commands",
      "+test=capacity",
      "+test=tap",
      "+test=reload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bira_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x34", "fakeram_256x64", "bira_ra"],
  "platform": "asap7",
  "flow": {"config": "flow/hornby_bira/config.mk", "sdc": ["constraints/hornby_bira_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
