#!/usr/bin/env python3
"""Write tests/cases/workload_trace.hex, the port trace of the sustained workload on the plain loser tree.

make_trace_eco.py takes the plain tree, the build and the comparison of the two speed grades from here.
"""

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRATCH = ROOT / "build" / "bench" / "trace"
TRACE = ROOT / "tests" / "cases" / "workload_trace.hex"
GRADES = ["design.json", "designs/cmb_top_1000.json"]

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


def committed(*paths):
    changed = git("status", "--porcelain", "--", *paths)
    if changed:
        sys.exit(f"commit these first, so that the trace names them:\n{changed}")
    return git("log", "-1", "--format=%H", "--", *paths)


def periods(designs):
    return [json.loads((ROOT / name).read_text())["clocks"][0]["period_ns"] for name in designs]


def substitute(path, pairs):
    text = path.read_text()
    for old, new in pairs:
        if text.count(old) != 1:
            sys.exit(f"{path} holds {text.count(old)} copies of {old!r}, expected one")
        text = text.replace(old, new)
    path.write_text(text)


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(folder)],
                            stdin=open(ROOT / patch), capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{patch} does not apply to {folder}:\n{result.stdout}{result.stderr}")


# A folder left by an earlier run may no longer be a registered worktree, so it is deleted in any case.
def plain_tree(scratch):
    tree = scratch.resolve() / "plain"
    scratch.mkdir(parents=True, exist_ok=True)
    if tree.exists():
        subprocess.run(["git", "worktree", "remove", "--force", str(tree)], cwd=ROOT, capture_output=True)
        shutil.rmtree(tree, ignore_errors=True)
    git("worktree", "prune")
    git("worktree", "add", "--detach", str(tree), SETTLED)
    merge = tree / "rtl" / "top" / "cmb_merge.sv"
    merge.write_text(git("show", f"{PLAIN_MERGE}:rtl/top/cmb_merge.sv") + "\n")
    substitute(merge, MERGE_TERMS)
    substitute(tree / "rtl" / "top" / "cmb_pass.sv", PASS_TERMS)
    return tree


def build(tree, bench, folder):
    sources = [str(tree / name) for name in TOP + MODELS]
    sources += sorted(str(path) for path in (tree / "rtl" / "part").glob("*.sv"))
    sources += sorted(str(path) for path in (tree / "rtl" / "top").glob("*.sv"))
    sources += [str(bench / "cmb_tb_pkg.sv"), str(bench / "cmb_tb.sv")]
    run("verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "cmb_tb", "-j", "4",
        "-O1", "--Mdir", str(folder), "-o", "bench", *sources)
    return folder / "bench"


def simulate(binary, period, *plusargs):
    lines = run(str(binary), *plusargs, f"+period_ns={period}").stdout.splitlines()
    if "BENCH PASS" not in lines:
        sys.exit(f"{' '.join(plusargs)} at {period} ns on the plain tree failed:\n" + "\n".join(lines[-20:]))
    return lines


# The workload at each period must give the same records, cycles included.
def workload_records(binary, grades):
    traces = []
    for period in grades:
        lines = simulate(binary, period, "+test=workload", "+dump_trace")
        traces.append([line.split()[1] for line in lines if line.startswith("TRACE ")])
    for period, records in zip(grades[1:], traces[1:]):
        if records != traces[0]:
            index = next((index for index, pair in enumerate(zip(traces[0], records)) if pair[0] != pair[1]),
                         min(len(records), len(traces[0])))
            sys.exit(f"the workload at {period} ns gives {len(records)} records and {grades[0]} ns gives "
                     f"{len(traces[0])}, first differing at record {index}")
    return traces[0]


def write_trace(path, header, records):
    path.write_text("\n".join([f"// {header}", *records]) + "\n")


def main():
    commit = committed("tests/bench", "tests/cases/make_trace.py")
    grades = periods(GRADES)
    tree = plain_tree(SCRATCH)
    binary = build(tree, ROOT / "tests" / "bench", SCRATCH / "base")
    records = workload_records(binary, grades)
    write_trace(TRACE, f"workload port trace from the plain loser tree: RTL of commit {SETTLED} with the merge of "
                f"commit {PLAIN_MERGE}, testbench as of commit {commit}, the same at clk periods "
                f"{' and '.join(f'{period} ns' for period in grades)}, written by tests/cases/make_trace.py", records)
    for period in grades:
        simulate(binary, period, "+test=trace")
    print(f"{len(records)} records in {TRACE.relative_to(ROOT)}, the same at {grades} ns, and the trace run passes on them")


if __name__ == "__main__":
    main()
