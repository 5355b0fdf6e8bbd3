#!/usr/bin/env python3
"""Write tests/cases/workload_trace_eco.hex, the ECO revision's port trace of the sustained workload.

The reference is the plain loser tree with the ECO's eligibility change, not the restructured merge of the
frozen RTL, so that the trace holds the original merge as the base revision's does.
"""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRATCH = ROOT / "build" / "eco_bench" / "trace"
TREE = SCRATCH / "plain"
TRACE = ROOT / "tests" / "cases" / "workload_trace_eco.hex"
PLAIN_PATCH = "eco/plain_tree_eco.patch"
BENCH_PATCH = "eco/bench.patch"

# the settled specification's RTL, and the commit whose merge is the plain loser tree
SETTLED = "15ee6c2fba0689bb1526aaf2b76a711c52f6c0e2"
PLAIN_MERGE = "855ccfbcc62fed244352cd3dfaa866630387643f"

# The settled specification added !pop_row to the mask load and the rebuild of the restructured merge.
MERGE_TERMS = [
    ("end else if (now_mask_valid) begin", "end else if (now_mask_valid && !pop_row) begin"),
    ("(now_mask_valid && now_mask != active)", "(now_mask_valid && !pop_row && now_mask != active)"),
]

# The restructuring also registered pass_after, which is computed from pass again.
PASS_TERMS = [
    ("  // pass_after is a register of its own to keep the increment out of the mask compares\n", ""),
    ("  always_comb begin\n    pending_for_next", "  always_comb begin\n    pass_after = pass + 1'b1;\n    pending_for_next"),
    ("      pass_after <= 16'd1;\n", ""),
    ("        pass_after <= pass_after + 1'b1;\n", ""),
]

MODELS = ["sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_R.sv"]
TOP = ["rtl/cmb_pkg.sv", "rtl/cmb_clock_gate.sv", "rtl/cmb_sync.sv", "rtl/cmb_sram_128x64.sv"]


def run(*words, cwd=ROOT, **options):
    return subprocess.run(list(words), cwd=cwd, check=True, capture_output=True, text=True, **options)


def git(*words):
    return run("git", *words).stdout.strip()


def substitute(path, pairs):
    text = path.read_text()
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit(f"{path.relative_to(TREE)} holds {text.count(old)} copies of {old!r}, expected one")
        text = text.replace(old, new)
    path.write_text(text)


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(folder)],
                            stdin=open(ROOT / patch), capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{patch} does not apply to {folder}:\n{result.stdout}{result.stderr}")


def build(name, bench):
    sources = [str(TREE / name) for name in TOP + MODELS]
    sources += sorted(str(path) for path in (TREE / "rtl" / "part").glob("*.sv"))
    sources += sorted(str(path) for path in (TREE / "rtl" / "top").glob("*.sv"))
    sources += [str(bench / "cmb_tb_pkg.sv"), str(bench / "cmb_tb.sv")]
    folder = SCRATCH / name
    run("verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "cmb_tb", "-j", "4",
        "-O1", "--Mdir", str(folder), "-o", "bench", *sources)
    return folder / "bench"


def simulate(binary, *plusargs):
    lines = run(str(binary), *plusargs, "+period_ns=1.176").stdout.splitlines()
    if "BENCH PASS" not in lines:
        sys.exit(f"{' '.join(plusargs)} on the plain tree failed:\n" + "\n".join(lines[-20:]))
    return lines


def main():
    changed = git("status", "--porcelain", "--", PLAIN_PATCH, BENCH_PATCH, "tests/bench")
    if changed:
        sys.exit(f"commit the patches and the testbench first, so that the trace names them:\n{changed}")
    commit = git("log", "-1", "--format=%H", "--", PLAIN_PATCH, BENCH_PATCH, "tests/bench")

    # plain loser tree under the settled specification
    SCRATCH.mkdir(parents=True, exist_ok=True)
    if TREE.exists():
        git("worktree", "remove", "--force", str(TREE))
    git("worktree", "prune")
    git("worktree", "add", "--detach", str(TREE), SETTLED)
    merge = TREE / "rtl" / "top" / "cmb_merge.sv"
    merge.write_text(git("show", f"{PLAIN_MERGE}:rtl/top/cmb_merge.sv") + "\n")
    substitute(merge, MERGE_TERMS)
    substitute(TREE / "rtl" / "top" / "cmb_pass.sv", PASS_TERMS)

    # it must give the base revision's committed trace before the ECO goes in
    simulate(build("base", ROOT / "tests" / "bench"), "+test=trace")

    apply_patch(PLAIN_PATCH, TREE)
    tests = SCRATCH / "src" / "tests"
    shutil.rmtree(tests.parent, ignore_errors=True)
    shutil.copytree(ROOT / "tests", tests)
    apply_patch(BENCH_PATCH, tests.parent)
    binary = build("eco", tests / "bench")
    lines = simulate(binary, "+test=workload", "+dump_trace")

    records = [line.split()[1] for line in lines if line.startswith("TRACE ")]
    header = (f"// ECO workload port trace from the plain loser tree: RTL of commit {SETTLED} with the merge of "
              f"commit {PLAIN_MERGE} and {PLAIN_PATCH}, testbench with {BENCH_PATCH}, both as of commit {commit}, "
              "written by tests/cases/make_trace_eco.py")
    TRACE.write_text("\n".join([header, *records]) + "\n")
    simulate(binary, "+test=trace")
    print(f"{len(records)} records in {TRACE.relative_to(ROOT)}, and the trace run passes on them")


if __name__ == "__main__":
    main()
