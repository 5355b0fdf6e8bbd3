{
  "top": "cmb_part",
  "files": [
    "rtl/cmb_pkg.sv",
    "rtl/part/cmb_part_pkg.sv",
    "rtl/cmb_clock_gate.sv",
    "rtl/cmb_sram_128x64.sv",
    "rtl/part/cmb_part_multiplier.sv",
    "rtl/part/cmb_part_convert.sv",
    "rtl/part/cmb_part_segment.sv",
    "rtl/part/cmb_part_add_align.sv",
    "rtl/part/cmb_part_add_round.sv",
    "rtl/part/cmb_part_level.sv",
    "rtl/part/cmb_part_accumulator.sv",
    "rtl/part/cmb_part_round.sv",
    "rtl/part/cmb_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "part_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmb_tb",
    "files": [
      "rtl/cmb_sync.sv",
      "rtl/top/cmb_reg_port.sv",
      "rtl/top/cmb_core_regs.sv",
      "rtl/top/cmb_credit.sv",
      "rtl/top/cmb_input.sv",
      "rtl/top/cmb_key_store.sv",
      "rtl/top/cmb_merge.sv",
      "rtl/top/cmb_pass.sv",
      "rtl/top/cmb_pop.sv",
      "rtl/top/cmb_top.sv",
      "tests/bench/cmb_tb_pkg.sv",
      "tests/bench/cmb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_segments.hex",
      "tests/cases/workload_trace.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cmb_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
