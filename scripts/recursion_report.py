#!/usr/bin/env python3
"""Recursion bound of every marked load in one run of the tile testbench."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR = "tb/recursion_monitor.sv"
CELL_MODEL = "tests/scan/clock_gate_cell.sv"
LOAD = re.compile(r"^RECURSION load port (\w) entry \d+\.(\d+) run cycle (\d+) cycle \d+ cycles (-?\d+)")
SUMMARY = re.compile(r"^RECURSION summary loads (\d+) maximum (-?\d+)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run_logged(command, log, seconds):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s (see {log})")
    return result.returncode


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--test", default="extremes", help="bench test to run")
parser.add_argument("--bound", type=int, default=7, help="cycles allowed from the producer's accumulate")
parser.add_argument("--work", default=os.path.join(ROOT, "build", "recursion"))
args = parser.parse_args()
started = time.time()

# design and bench files
with open(os.path.join(ROOT, "designs", "rnea_tile.json")) as stream:
    design = json.load(stream)
bench = design["bench"]
sources = design["files"] + bench["files"] + [MONITOR, CELL_MODEL]
missing = [path for path in sources + bench["data"] if not os.path.exists(os.path.join(ROOT, path))]
if missing:
    fail("missing " + ", ".join(missing))

# The RTL instantiates the kit's clock gate, which we simulate from our own latch model.
os.makedirs(args.work, exist_ok=True)
cells = os.path.join(args.work, "cells.sv")
with open(cells, "w") as stream:
    stream.write("module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                 "  clock_gate_cell u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                 "endmodule\n")

# build
objects = os.path.join(args.work, "obj")
build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
         "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
         "--Mdir", objects, "--top-module", bench["top"], "-o", "bench",
         "-Itb", "-Irtl", "-I.", cells] + sources
build_log = os.path.join(args.work, "build.log")
if run_logged(build, build_log, 900) != 0:
    fail(f"verilator stopped (see {build_log})")

# run
period = design["clocks"][0]["period_ns"]
run = [os.path.join(objects, "bench"), "+verilator+seed+1", f"+test={args.test}",
       f"+recursion_bound={args.bound}", f"+period_ns={period}"]
run_log = os.path.join(args.work, f"run.test={args.test}.log")
code = run_logged(run, run_log, 120)
with open(run_log) as stream:
    lines = stream.read().splitlines()
if code != 0 or any("%Error" in line or "BENCH FAIL" in line for line in lines):
    fail(f"the bench run failed with exit code {code} (see {run_log})")
if "BENCH PASS" not in lines:
    fail(f"no BENCH PASS in {run_log}")

# loads by port and entry
loads = [LOAD.match(line).groups() for line in lines if LOAD.match(line)]
summary = [SUMMARY.match(line).groups() for line in lines if SUMMARY.match(line)]
if not summary or int(summary[0][0]) != len(loads):
    fail(f"the monitor's summary does not match its {len(loads)} load lines (see {run_log})")

# One row for each marked load of the schedule, found by its port and run cycle
rows = {}
for port, entry, run_cycle, cycles in loads:
    rows.setdefault((int(run_cycle), port, int(entry)), []).append(int(cycles))
print(f"test {args.test}, bound {args.bound} cycles, log {run_log}")
print(f"{'run cycle':>9} {'port':>4} {'entry':>5} {'loads':>5} {'cycles':>6}")
for (run_cycle, port, entry), figures in sorted(rows.items()):
    spread = f"{min(figures)}" if min(figures) == max(figures) else f"{min(figures)}-{max(figures)}"
    print(f"{run_cycle:>9} {port:>4} {entry:>5} {len(figures):>5} {spread:>6}")

count = len(loads)
longest = max((int(load[3]) for load in loads), default=0)
above = sum(1 for load in loads if int(load[3]) > args.bound)
print(f"marked loads {count}, maximum {longest} cycles, {above} above the bound, {time.time() - started:.0f} s")
if count == 0:
    fail("no marked load was measured")
if above:
    fail(f"{above} marked loads above {args.bound} cycles")
print("PASS")
