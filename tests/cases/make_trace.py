#!/usr/bin/env python3
"""Write tests/cases/workload_trace.hex, the port trace of the sustained workload.

The testbench is built with the design's files from design.json and run with
+test=workload +dump_trace. Every TRACE line it prints becomes one record, and
the first line of the file names the commit of the RTL that gave the trace.
The RTL must be committed, so that the commit describes it.
"""

import glob
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "bench" / "trace"
TRACE = ROOT / "tests" / "cases" / "workload_trace.hex"
MODELS = ["sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_R.sv"]


def git(*words):
    return subprocess.run(["git", *words], cwd=ROOT, check=True, capture_output=True, text=True).stdout.strip()


def expand(patterns):
    files = []
    for pattern in patterns:
        files += sorted(glob.glob(str(ROOT / pattern))) or [str(ROOT / pattern)]
    return files


def main():
    if git("status", "--porcelain", "--", "rtl"):
        sys.exit("rtl/ has uncommitted changes; commit them first so that the trace names its RTL")
    commit = git("log", "-1", "--format=%H", "--", "rtl")

    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    sources = expand(design["files"]) + [str(ROOT / name) for name in MODELS] + expand(bench["files"])
    period = design["clocks"][0]["period_ns"]
    BUILD.mkdir(parents=True, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                    "--top-module", bench["top"], "-j", "4", "-O1", "--Mdir", str(BUILD / "obj"), "-o", "bench",
                    *sources], cwd=ROOT, check=True, capture_output=True)
    run = subprocess.run([str(BUILD / "obj" / "bench"), "+test=workload", "+dump_trace", f"+period_ns={period}"],
                         cwd=ROOT, check=True, capture_output=True, text=True)
    lines = run.stdout.splitlines()
    if "BENCH PASS" not in lines:
        sys.exit("the workload run did not pass, so no trace was written:\n" + "\n".join(lines[-20:]))

    records = [line.split()[1] for line in lines if line.startswith("TRACE ")]
    header = f"// workload port trace from the RTL of commit {commit}, written by tests/cases/make_trace.py"
    TRACE.write_text("\n".join([header, *records]) + "\n")
    print(f"{len(records)} records from commit {commit[:12]} in {TRACE.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
