#!/usr/bin/env python3
"""Equivalence job: a copy of the netlist without scan outputs and tap cells, and the job file."""
import argparse
import fnmatch
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--remove-ports", nargs="*", default=[])
parser.add_argument("--drop-cells", nargs="*", default=[])
parser.add_argument("--wall", type=int, default=1800)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Take the scan outputs off the port list and their declarations, a bus at a time
for port in sorted({name.split("[")[0] for name in args.remove_ports}):
    text = re.sub(r"(module\s+%s\s*\()([^;]*?)\);" % re.escape(args.top),
                  lambda m: m.group(1) + ", ".join(p.strip() for p in m.group(2).split(",") if p.strip() != port) + ");",
                  text, count=1, flags=re.S)
    text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*$" % re.escape(port), lambda m: "  wire %s%s;" % (m.group(1) or "", port),
                  text, flags=re.M)

# Drop cells that have no function, such as taps
lines = text.split("\n")
kept = []
skipping = False
for line in lines:
    if not skipping:
        words = line.split()
        if words and any(fnmatch.fnmatch(words[0], pattern) for pattern in args.drop_cells):
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    elif line.rstrip().endswith(";"):
        skipping = False
open(os.path.join(args.out, "in", "net.v"), "w").write("\n".join(kept))

libs = ", ".join("'%s'" % lib for lib in args.libs)
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
"""
open(os.path.join(args.out, "job.yaml"), "w").write(job)
print(f"equiv_prepare: {args.netlist} -> {args.out}/in/net.v, job.yaml")
