#!/usr/bin/env python3
"""Notch cut from a block abstract."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract as the layout tool writes it")
parser.add_argument("--config", required=True, help="flow settings with NOTCH_X and NOTCH_Y")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(message):
    print(f"abstract_notch: {message}")
    sys.exit(1)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# Read the notch corner
settings = {}
for line in open(args.config):
    found = re.match(r"^\s*(?:export\s+)?(NOTCH_[XY])\s*[:?]?=\s*(\S+)", line)
    if found:
        settings[found.group(1)] = float(found.group(2))
if set(settings) != {"NOTCH_X", "NOTCH_Y"}:
    stop(f"no NOTCH_X and NOTCH_Y in {args.config}")
notch_x, notch_y = settings["NOTCH_X"], settings["NOTCH_Y"]

# Find the size and the obstruction section
lines = open(args.lef).read().splitlines()
size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
if not size or len(size) < 4:
    stop(f"no SIZE in {args.lef}")
width, height = float(size[1]), float(size[3])
if not (0 < notch_x < width and 0 < notch_y < height):
    stop(f"notch corner ({notch_x}, {notch_y}) lies outside the {width} by {height} um block")
start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
if start is None:
    stop(f"no OBS section in {args.lef}")
end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
if end is None:
    stop("OBS section has no END")

# Give every layer the L: the strip below the notch and the leg west of it
leg = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
section = [lines[start]]
layers = []
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layers.append(words[1])
        section.append(line)
        section.extend(f"     RECT  {' '.join(number(value) for value in box)} ;" for box in leg)
    elif words[:1] not in (["RECT"], ["POLYGON"]) and words:
        stop(f"unexpected statement in OBS: {line.strip()}")
section.append(lines[end])
if not layers:
    stop("OBS section names no layer")

with open(args.out, "w") as out:
    out.write("\n".join(lines[:start] + section + lines[end + 1:]) + "\n")
print(f"abstract_notch: {len(layers)} layers blocked over the L, notch above ({number(notch_x)}, {number(notch_y)}) "
      f"left free, written to {args.out}")
