#!/usr/bin/env python3
"""A patched netlist against the netlist synthesized from the changed RTL, register by register"""
import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--golden", required=True, help="netlist synthesized from the changed RTL")
parser.add_argument("--candidate", required=True, help="the database's netlist with the patch")
parser.add_argument("--top", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=600)
parser.add_argument("--exe", default="eqcheck")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
out = os.path.realpath(args.out)
os.makedirs(os.path.join(out, "in"), exist_ok=True)

# Both sides without scan outputs and taps
for side, netlist in (("golden", args.golden), ("candidate", args.candidate)):
    subprocess.run([sys.executable, os.path.join(here, "equiv_prepare.py"), "--netlist", netlist, "--top", args.top,
                    "--remove-ports", "scan_out", "--drop-cells", "TAPCELL_*", "--libs", "unused", "--out", out],
                   check=True, stdout=subprocess.DEVNULL)
    os.replace(os.path.join(out, "in", "net.v"), os.path.join(out, "in", f"{side}.v"))
os.remove(os.path.join(out, "job.yaml"))

job = [
    "input_paths: [in/golden.v, in/candidate.v]",
    f"verilog_design1_top: {args.top}",
    f"verilog_design2_top: {args.top}",
    "liberty_files: [" + ", ".join(args.libs) + "]",
    "registers: paired",
    "clock: [clk, pclk]",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "search: points",
    "max_reported_differences: 5000",
    "report_json: report.json",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
]
open(os.path.join(out, "job.yaml"), "w").write("\n".join(job) + "\n")

# The report's list of points can come out with points undecided on a loaded machine, so such a run is
# repeated up to three times
for attempt in range(1, 4):
    with open(os.path.join(out, "run.log"), "w") as log:
        status = subprocess.run([args.exe, "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.wall + 120).returncode
    try:
        report = json.load(open(os.path.join(out, "report.json")))
    except (OSError, ValueError) as error:
        sys.exit(f"patch_check: no report ({error}), exit {status}")
    diagnosis = report.get("diagnosis") or {}
    if not diagnosis.get("undecided") or diagnosis.get("failing_found"):
        break
    print(f"patch_check: attempt {attempt} left {diagnosis.get('undecided')} points undecided")

# Only the scan lockup latches may lack a partner: with scan held off they feed nothing that is compared
if report.get("verdict") == "EQUIVALENT":
    print("patch_check: equivalent")
    sys.exit(0)
if "failing" not in diagnosis:
    sys.exit(f"patch_check: verdict {report.get('verdict')} without a list of points, exit {status}")
others = [entry for entry in diagnosis.get("unmatched", []) if not entry.get("register", "").startswith("scan_lockup_")]
failing = diagnosis.get("failing_found", 0)
undecided = diagnosis.get("undecided", 0)
print(f"patch_check: {failing} points differ, {undecided} undecided, {len(others)} registers unpaired "
      f"besides the scan lockup latches")
for entry in diagnosis["failing"][:20]:
    print(f"patch_check:   differs {entry['golden']}")
if failing:
    sys.exit(1)
if undecided or others or diagnosis.get("open"):
    sys.exit(2)
print("patch_check: every compared point is equal")
sys.exit(0)
