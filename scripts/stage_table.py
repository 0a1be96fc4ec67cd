#!/usr/bin/env python3
"""Setup slack by pipeline stage."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="tab-separated list of report_stages.tcl")
parser.add_argument("--worst", type=int, default=10, help="worst paths to list")
parser.add_argument("--margin", type=float, default=0.0, help="slack in ps below which an endpoint fails")
args = parser.parse_args()

# Each endpoint counts in the stage whose edge captures it: a register named sN_ in SN, the ingress skid
# registers in S0, the egress registers in S12, the VIP state flops in S2, and an SRAM input in the stage of
# its read (VIP S2, pool S4, DIP S9). Output ports, crossings, APB and the core side of the table write stand
# apart.
STAGES = [f"S{n}" for n in range(13)]
MACRO_STAGE = {"u_vip_way": "S2", "u_pool_v": "S4", "u_dip_bank": "S9"}


def classify(group, endpoint):
    """The class of an endpoint: a stage, ports, crossings or APB."""
    if group not in ("clk", "pclk"):
        return "crossings"
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    if "/" not in endpoint:
        return "ports"
    if group == "pclk":
        return "APB"
    leaf = name.split(".")[-1]
    match = re.match(r"s(\d+)_", leaf)
    if match:
        return f"S{int(match.group(1))}"
    for prefix, stage in MACRO_STAGE.items():
        if name.split(".")[-1].startswith(prefix) or f".{prefix}" in name or name.startswith(prefix):
            return stage
    if leaf.startswith("skid_") and "ingress" in name:
        return "S0"
    if "egress" in name:
        return "S12"
    if leaf.startswith("entry_"):
        return "S2"
    if "table_write_sync" in name:
        return "write capture"
    if "pipe_ctrl" in name:
        return "control"
    return "other"


def vt_of(master):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return "macro"


rows = []
for line in open(args.endpoints):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 8:
        sys.exit(f"stage_table: unparsed line: {line.rstrip()}")
    group, endpoint, startpoint, slack, arrival, cell, wire, cells = fields
    rows.append({"group": group, "end": endpoint, "start": startpoint, "slack": float(slack),
                 "arrival": float(arrival), "cell": float(cell), "wire": float(wire),
                 "cells": [c for c in cells.split(",") if c], "class": classify(group, endpoint)})
if not rows:
    sys.exit("stage_table: no endpoints")

by_class = collections.defaultdict(list)
for row in rows:
    by_class[row["class"]].append(row)
order = STAGES + ["ports", "crossings", "APB", "write capture", "control", "other"]
label = "Failing" if args.margin == 0 else f"<{args.margin:g} ps"
print(f"{'Class':<14} {'Endpoints':>9} {'Worst (ps)':>10} {label:>8} {'TNS (ps)':>10}")
for name in order:
    members = by_class.get(name, [])
    if not members:
        continue
    failing = [r for r in members if r["slack"] < args.margin]
    print(f"{name:<14} {len(members):>9} {min(r['slack'] for r in members):>10.1f} {len(failing):>8} "
          f"{sum(min(0.0, r['slack']) for r in members):>10.1f}")
failing = [r for r in rows if r["slack"] < args.margin]
print(f"{'all':<14} {len(rows):>9} {min(r['slack'] for r in rows):>10.1f} {len(failing):>8} "
      f"{sum(min(0.0, r['slack']) for r in rows):>10.1f}")

print(f"\nWorst {args.worst} paths (cell and wire delay of the data path after the launch pin)")
for row in sorted(rows, key=lambda r: r["slack"])[:args.worst]:
    data = row["cell"] + row["wire"]
    share = 100.0 * row["wire"] / data if data > 0 else 0.0
    vts = collections.Counter(vt_of(c) for c in row["cells"])
    print(f"{row['slack']:7.1f} ps  {row['class']:<10} {row['start']} -> {row['end']}")
    print(f"          launch {row['arrival'] - data:.1f} ps, {len(row['cells'])} cells {row['cell']:.1f} ps, "
          f"wire {row['wire']:.1f} ps ({share:.0f}%), "
          + ", ".join(f"{vt} {n}" for vt, n in sorted(vts.items())))

mix = collections.Counter()
for row in failing:
    mix.update(vt_of(c) for c in row["cells"])
total = sum(mix.values())
where = "failing paths" if args.margin == 0 else f"paths under {args.margin:g} ps"
print(f"\nCells on the {where}: {total}"
      + ("" if not total else " (" + ", ".join(f"{vt} {100.0 * n / total:.0f}%" for vt, n in sorted(mix.items())) + ")"))
