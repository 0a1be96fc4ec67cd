#!/usr/bin/env python3
"""Spare cells against a functional patch"""
import argparse
import collections
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched-def", required=True, help="DEF of the database that the patch was applied to")
parser.add_argument("--spare-def", required=True, help="DEF of the database with the spare cells")
parser.add_argument("--changed", required=True, help="the patch's changed registers, one 'register NAME' a line")
parser.add_argument("--patch-prefix", default="eco11_")
parser.add_argument("--reach", type=float, nargs="+", default=[20.0, 40.0, 80.0])
args = parser.parse_args()


def components(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare_coverage: {path} has no COMPONENTS")
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if words[0] != "-" or not match:
            sys.exit(f"spare_coverage: {path}: unread component {statement.strip()[:60]}")
        cells[words[1].replace("\\", "")] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
    return cells


def function(master):
    """The logic function of a master: its name without drive strength and Vt"""
    return re.sub(r"x\d+(p\d+)?f?$", "", master.split("_ASAP7")[0])


def centre(cells, names):
    places = [cells[name][1:] for name in names if name in cells]
    if len(places) != len(names):
        sys.exit(f"spare_coverage: {len(names) - len(places)} changed registers missing")
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


# Read both databases
print(f"spare_coverage: reading {args.patched_def} and {args.spare_def}")
patched = components(args.patched_def)
spared = components(args.spare_def)
registers = [line.split(None, 1)[1].strip() for line in open(args.changed) if line.startswith("register ")]
if not registers:
    sys.exit("spare_coverage: no changed register")

# Anchor each patch gate where the changed registers lie in the spare database
old_x, old_y = centre(patched, registers)
new_x, new_y = centre(spared, registers)
gates = sorted((name for name in patched if name.startswith(args.patch_prefix)),
               key=lambda name: int(re.sub(r"\D", "", name[len(args.patch_prefix):]) or 0))
if not gates:
    sys.exit(f"spare_coverage: no cell named {args.patch_prefix}* in {args.patched_def}")
spares = collections.defaultdict(list)
for name, (master, x, y) in sorted(spared.items()):
    if re.match(r"spare_\d+_\d+$", name):
        spares[function(master)].append((name, x, y))
print(f"spare_coverage: {len(gates)} patch gates, {sum(len(v) for v in spares.values())} spare gates")

# Give each gate the nearest free spare of its function
taken = set()
distances = []
missing = collections.Counter()
for name in gates:
    master, x, y = patched[name]
    x += new_x - old_x
    y += new_y - old_y
    kind = function(master)
    free = [(math.hypot(sx - x, sy - y), spare) for spare, sx, sy in spares.get(kind, []) if spare not in taken]
    if not free:
        missing[kind] += 1
        continue
    distance, spare = min(free)
    taken.add(spare)
    distances.append(distance)

# Report
print(f"changed registers: {len(registers)}, centre ({old_x:.1f}, {old_y:.1f}) um before, ({new_x:.1f}, {new_y:.1f}) um with the spares")
print(f"patch gates: {len(gates)}")
print(f"with a spare of their function: {len(distances)}")
for reach in args.reach:
    print(f"  within {reach:.0f} um: {sum(1 for d in distances if d <= reach)}")
if distances:
    print(f"  farthest: {max(distances):.1f} um")
print(f"without a spare of their function: {sum(missing.values())}")
for kind, count in sorted(missing.items()):
    print(f"  {kind}: {count}")
