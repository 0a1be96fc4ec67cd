#!/usr/bin/env python3
"""Supply feed points at the bumps, on the M9 straps of a floorplan DEF, as TOML for signoff."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
parser.add_argument("--notch", type=float, nargs=2, default=(120.0, 120.0), help="lower-left corner of the notch in um")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)

# Collect each rail's vertical M9 straps as (x, bottom, top)
straps = {}
for item in special.split(";"):
    name = re.match(r"\s*-\s+(\S+)", item)
    if not name:
        continue
    for rest in re.findall(r"(?:ROUTED|NEW)\s+M9\s+\d+(.*?)(?=NEW|$)", item, re.S):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)", rest)
        if len(points) == 2 and points[1][0] == "*" or (len(points) == 2 and points[0][0] == points[1][0]):
            x = float(points[0][0]) / units
            ys = sorted(float(p[1]) / units for p in points)
            straps.setdefault(name.group(1), []).append((x, ys[0], ys[1]))

# Put each rail's bumps on its own 50 um grid, VSS offset by half a pitch in both directions,
# and feed each bump at the nearest strap of its rail that passes under it
offsets = {"VDD": 0.25, "VSS": 0.75}
lines = []
for net in ("VDD", "VSS"):
    points = []
    for column in range(10):
        for row in range(10):
            x = (column + offsets[net]) * args.pitch
            y = (row + offsets[net]) * args.pitch
            if x >= args.notch[0] and y >= args.notch[1]:
                continue
            under = [s for s in straps.get(net, []) if s[1] <= y <= s[2]]
            if not under:
                continue
            strap = min(under, key=lambda s: abs(s[0] - x))
            if abs(strap[0] - x) > args.pitch / 4:
                continue
            points.append(f'["M9", {strap[0]:.3f}, {y:.3f}]')
    lines.append(f"sources.{net} = [{', '.join(points)}]")
print("\n".join(lines))
