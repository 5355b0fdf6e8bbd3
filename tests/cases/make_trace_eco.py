#!/usr/bin/env python3
"""Write tests/cases/workload_trace_eco.hex, the ECO revision's port trace of the sustained workload.

The reference is the plain loser tree with the ECO's eligibility change, not the restructured merge of the
frozen RTL, so that the trace holds the original merge as the base revision's does.
"""

import shutil
import sys

# keep tests/ free of a bytecode cache, since the ECO testbench is a copy of that folder
sys.dont_write_bytecode = True

from make_trace import (PLAIN_MERGE, ROOT, SETTLED, apply_patch, build, committed, periods, plain_tree, simulate,
                        workload_records, write_trace)

SCRATCH = ROOT / "build" / "eco_bench" / "trace"
TRACE = ROOT / "tests" / "cases" / "workload_trace_eco.hex"
GRADES = ["designs/cmb_top_eco.json", "designs/cmb_top_eco_1000.json"]
PLAIN_PATCH = "eco/plain_tree_eco.patch"
BENCH_PATCH = "eco/bench.patch"


def main():
    commit = committed(PLAIN_PATCH, BENCH_PATCH, "tests/bench", "tests/cases/make_trace.py",
                       "tests/cases/make_trace_eco.py")
    grades = periods(GRADES)
    tree = plain_tree(SCRATCH)

    # it must give the base revision's committed trace before the ECO goes in
    base = build(tree, ROOT / "tests" / "bench", SCRATCH / "base")
    for period in grades:
        simulate(base, period, "+test=trace")

    apply_patch(PLAIN_PATCH, tree)
    tests = SCRATCH / "src" / "tests"
    shutil.rmtree(tests.parent, ignore_errors=True)
    shutil.copytree(ROOT / "tests", tests)
    apply_patch(BENCH_PATCH, tests.parent)
    binary = build(tree, tests / "bench", SCRATCH / "eco")
    records = workload_records(binary, grades)
    write_trace(TRACE, f"ECO workload port trace from the plain loser tree: RTL of commit {SETTLED} with the merge "
                f"of commit {PLAIN_MERGE} and {PLAIN_PATCH}, testbench with {BENCH_PATCH}, both as of commit "
                f"{commit}, the same at clk periods {' and '.join(f'{period} ns' for period in grades)}, written by "
                "tests/cases/make_trace_eco.py", records)
    for period in grades:
        simulate(binary, period, "+test=trace")
    print(f"{len(records)} records in {TRACE.relative_to(ROOT)}, the same at {grades} ns, and the trace run passes on them")


if __name__ == "__main__":
    main()
