#!/usr/bin/env python3
"""A laid-out netlist against the synthesized one, with copies of clock gates"""
import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True, help="the synthesized netlist")
parser.add_argument("--candidate", required=True, help="the laid-out netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1200)
parser.add_argument("--exe", default="eqcheck")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
out = os.path.realpath(args.out)
os.makedirs(os.path.join(out, "in"), exist_ok=True)

# Take the scan outputs and taps off both sides
for side, netlist in (("golden", args.golden), ("candidate", args.candidate)):
    print(f"netlist_equiv: preparing the {side} netlist {netlist}")
    subprocess.run([sys.executable, os.path.join(here, "equiv_prepare.py"), "--netlist", netlist, "--top", args.top,
                    "--remove-ports", "scan_out", "--drop-cells", "TAPCELL_*", "--libs", "unused", "--out", out],
                   check=True, stdout=subprocess.DEVNULL)
    os.replace(os.path.join(out, "in", "net.v"), os.path.join(out, "in", f"{side}.v"))
os.remove(os.path.join(out, "job.yaml"))

# Registers free in mode settled, since a register of the layout hangs on a copy of its gate that the
# synthesized netlist lacks
job = [
    "input_paths: [in/golden.v, in/candidate.v]",
    f"verilog_design1_top: {args.top}",
    f"verilog_design2_top: {args.top}",
    "liberty_files: [" + ", ".join(args.libs) + "]",
    "mode: settled",
    "cloned_gates: allow",
    "clock: [clk, pclk]",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "report_json: report.json",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
]
open(os.path.join(out, "job.yaml"), "w").write("\n".join(job) + "\n")

# Run the check; only an equivalent verdict passes
print(f"netlist_equiv: checking in {out}")
with open(os.path.join(out, "run.log"), "w") as log:
    try:
        status = subprocess.run([args.exe, "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.wall + 120).returncode
    except subprocess.TimeoutExpired:
        sys.exit("netlist_equiv: timed out")
try:
    report = json.load(open(os.path.join(out, "report.json")))
except (OSError, ValueError) as error:
    sys.exit(f"netlist_equiv: no report ({error}), exit {status}")
verdict = report.get("verdict")
print(f"netlist_equiv: {verdict}, exit {status}")
if status != 0 or verdict != "EQUIVALENT":
    sys.exit(1 if status == 1 else 2)
