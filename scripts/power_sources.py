#!/usr/bin/env python3
"""Supply feed points at the bumps, on the M9 straps of a floorplan DEF, as TOML for signoff."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad in um")
parser.add_argument("--step", type=float, default=2.0, help="spacing of the feed points along a strap in um")
parser.add_argument("--notch", type=float, nargs=2, help="lower-left corner of the L's notch in um; a rectangle has none")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)

# Collect each rail's vertical M9 straps as (x, bottom, top, width)
straps = {}
for item in special.split(";"):
    name = re.match(r"\s*-\s+(\S+)", item)
    if not name:
        continue
    for width, rest in re.findall(r"(?:ROUTED|NEW)\s+M9\s+(\d+)(.*?)(?=NEW|$)", item, re.S):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)", rest)
        if len(points) != 2 or not (points[1][0] == "*" or points[0][0] == points[1][0]):
            continue
        x = float(points[0][0]) / units
        ys = sorted(float(p[1]) / units for p in points if p[1] != "*")
        straps.setdefault(name.group(1), []).append((x, ys[0], ys[-1], float(width) / units))

# Put each rail's bumps on its own 50 um grid, VSS offset by half a pitch in both directions.
# A bump pad lands on every strap of its rail that runs under it, so each such strap is fed at points
# spaced along the pad's height. A single point at the pad's centre crowds the whole bump current into
# one spot of the thin M9.
offsets = {"VDD": 0.25, "VSS": 0.75}
half = args.pad / 2
lines = []
for net in ("VDD", "VSS"):
    points = []
    bumps = 0
    for column in range(10):
        for row in range(10):
            x = (column + offsets[net]) * args.pitch
            y = (row + offsets[net]) * args.pitch
            if args.notch and x >= args.notch[0] and y >= args.notch[1]:
                continue
            # A bump whose centre lies beyond the die belongs to the switch above or beside the block
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                continue
            under = [s for s in straps.get(net, []) if abs(s[0] - x) + s[3] / 2 <= half and s[1] < y + half and s[2] > y - half]
            if not under:
                continue
            bumps += 1
            for strap in sorted(under):
                bottom = max(y - half, strap[1]) + strap[3] / 2
                top = min(y + half, strap[2]) - strap[3] / 2
                count = max(1, int((top - bottom) / args.step + 1e-6) + 1)
                for index in range(count):
                    at = bottom + (top - bottom) * index / max(1, count - 1)
                    points.append(f'["M9", {strap[0]:.3f}, {at:.3f}]')
    print(f"power_sources: {net} {bumps} bumps, {len(points)} feed points", file=sys.stderr)
    lines.append(f"sources.{net} = [{', '.join(points)}]")
print("\n".join(lines))
