#!/usr/bin/env python3
"""Four-state simulation for unknown control outputs after reset."""
import argparse
import glob
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_cells import build_models  # noqa: E402
from verilog_netlist import Netlist  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist; the RTL of the design description when left out")
parser.add_argument("--design", default="design.json", help="design description whose RTL is simulated")
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--wall", type=int, default=1200, help="seconds allowed for the simulation")
parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
args = parser.parse_args()

failures = []


def fail(message):
    print(f"x_check: FAIL {message}")
    failures.append(message)


def finish():
    print("X CHECK FAIL" if failures else "X CHECK PASS")
    if args.expect_fail:
        if failures:
            print(f"x_check: the bad input fails, as it must ({len(failures)} findings)")
            sys.exit(0)
        print("x_check: the bad input passed, so the check is blind to it")
        sys.exit(1)
    sys.exit(1 if failures else 0)


started = time.time()
os.makedirs(args.out, exist_ok=True)

# Collect the design's sources and models
libraries = []
try:
    if args.netlist:
        print(f"x_check: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        print(f"x_check: {len(netlist.instances)} instances of {len(netlist.masters())} masters")
        sources, libraries = build_models(netlist.masters(), os.path.join(args.out, "models"))
        sources.append(os.path.abspath(args.netlist))
    else:
        design = json.load(open(os.path.join(PROJECT, args.design)))
        print(f"x_check: RTL of {design['top']}, {len(design['files'])} files")
        sources = sorted(glob.glob(os.path.join(PROJECT, "sim", "cells", "*.v")))
        sources += sorted(glob.glob(os.path.join(PROJECT, "sim", "macros", "*.v")))
        sources += [os.path.join(PROJECT, path) for path in design["files"]]
except (OSError, ValueError, KeyError, LookupError) as error:
    fail(str(error))
    finish()
sources.append(os.path.join(PROJECT, "sim", "x_check_tb.sv"))
with open(os.path.join(args.out, "sources.txt"), "w") as handle:
    handle.write("\n".join(sources) + "\n")
with open(os.path.join(args.out, "libraries.txt"), "w") as handle:
    handle.write("\n".join(libraries) + "\n")

# Run the resets and the traffic in the simulator
log = os.path.join(args.out, "x_check.log")
print(f"x_check: simulating, log in {log}")
simulated = time.time()
command = [os.path.join(PROJECT, "tools", "simulate.sh"), "--sources", os.path.join(args.out, "sources.txt"),
           "--top", "x_check_tb", "--seed", str(args.seed), "--log", log, "--wall", str(args.wall)]
if libraries:
    command += ["--libraries", os.path.join(args.out, "libraries.txt")]
status = subprocess.run(command).returncode
print(f"x_check: simulation ended with status {status} after {time.time() - simulated:.0f} s")

# Read the testbench's verdict
result = None
if os.path.exists(log):
    for line in open(log):
        if line.startswith("x_check_tb:"):
            print(line.rstrip())
            words = line.split()
            if words[1:2] == ["verdict"]:
                result = words[2]
if status != 0:
    fail(f"the simulator exited with status {status}")
if result is None:
    fail("the testbench printed no verdict")
elif result != "PASS":
    fail("the testbench found an unknown control output or no traffic")
print(f"x_check: {time.time() - started:.0f} s in all")
finish()
