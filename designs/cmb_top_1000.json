{
  "top": "cmb_top",
  "files": [
    "rtl/cmb_pkg.sv",
    "rtl/cmb_clock_gate.sv",
    "rtl/cmb_sync.sv",
    "rtl/cmb_sram_128x64.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cmb_tb",
    "files": ["tests/bench/cmb_tb_pkg.sv", "tests/bench/cmb_tb.sv"],
    "inc": [],
    "data": ["tests/cases/fp_segments.hex", "tests/cases/workload_trace.hex"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=trace",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=segments",
      "+test=errors",
      "+test=masks",
      "+test=passes",
      "+test=throttle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cmb_model.py",
  "macros": ["fakeregfile_128x64", "cmb_part"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cmb_top.func.sdc"]},
  "goal": {"figure": "bench_pass_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst", "doc/design_review.rst"]}
}
