#!/usr/bin/env python3
"""Bench runs of ssca at another SLOTS value, outside CI."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parents[1]
BENCH = PROJECT / "tb" / "ssca_tb.sv"
MACRO_MODELS = sorted((PROJECT / "sim").glob("*.v"))
INSTANCE = "  ssca dut (\n"
RUN_SECONDS = 300

# The kit's Liberty gives the clock gate no function, so it gets its own model
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|\bERROR\b")


def fail(message):
    sys.exit(f"run_slots: {message}")


def run(command, log, cwd=PROJECT, timeout=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\nrun_slots: time-out after {timeout} s\n")
            return None


def build(slots, work, design):
    # The bench itself never overrides a parameter, so the override goes into a copy of it
    text = BENCH.read_text()
    if text.count(INSTANCE) != 1:
        fail(f"{BENCH} does not instantiate ssca as dut exactly once")
    bench_copy = work / "ssca_tb.sv"
    bench_copy.write_text(text.replace(INSTANCE, f"  ssca #(.SLOTS({slots})) dut (\n"))
    gate_model = work / "clock_gate.v"
    gate_model.write_text(CLOCK_GATE_MODEL)

    cases = work / "tests" / "cases"
    if run([sys.executable, "model/make_cases.py", "--slots", str(slots), "--out", str(cases)], work / "cases.log") != 0:
        fail(f"case generation failed, see {work / 'cases.log'}")

    bench_files = [str(bench_copy) if name == "tb/ssca_tb.sv" else str(PROJECT / name) for name in design["bench"]["files"]]
    sources = [str(PROJECT / name) for name in design["files"]] + bench_files
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", "-I" + str(PROJECT / "rtl"),
               *[str(path) for path in MACRO_MODELS], str(gate_model), *sources]
    if run(command, work / "build.log") != 0:
        fail(f"build at SLOTS = {slots} failed, see {work / 'build.log'}")
    return work / "obj" / "bench"


def judge(log):
    lines = log.read_text(errors="replace").splitlines()
    first_failure = next((line for line in lines if FAILURE.search(line)), "")
    printed = [line for line in lines if line.startswith("BENCH ")]
    passed = bool(printed) and printed[-1] == "BENCH PASS" and not first_failure
    return passed, first_failure or (printed[-1] if printed else "no BENCH line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, nargs="+", default=[4, 5], choices=(3, 4, 5))
    parser.add_argument("--work", type=Path, required=True, help="scratch folder, outside the checkout")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs (default: every run of design.json)")
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    runs = arguments.runs or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]

    failures = 0
    for slots in arguments.slots:
        work = arguments.work.resolve() / f"slots{slots}"
        work.mkdir(parents=True, exist_ok=True)
        binary = build(slots, work, design)
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            log = work / f"run.{name}.log"
            start = time.time()
            status = run([str(binary), *plusargs.split(), f"+period_ns={period}"], log, cwd=work, timeout=RUN_SECONDS)
            passed, detail = judge(log)
            passed = passed and status == 0
            failures += not passed
            print(f"SLOTS {slots}  {name:24s} {'pass' if passed else 'FAIL'}  {time.time() - start:6.1f} s  {detail}")
            sys.stdout.flush()

    print(f"run_slots: {failures} run(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
