#!/usr/bin/env python3
"""Outline cut from a block abstract."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract as the layout tool writes it")
parser.add_argument("--config", required=True, help="layout settings, read with the files they include")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(message):
    print(f"abstract_notch: {message}")
    sys.exit(1)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def read_settings(path, settings):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"no settings: {error}")
    for line in lines:
        included = re.match(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        if re.match(r"^\s*-?include\b", line):
            stop(f"cannot follow '{line.strip()}' in {path}")
        found = re.match(r"^\s*(?:export\s+)?(OUTLINE|NOTCH_[XY]|DIE_WIDTH|DIE_HEIGHT)\s*[:?]?=\s*(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def setting(name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        stop(f"no number for {name} in {args.config} or the files it includes")


# Read the outline, later settings winning
settings = read_settings(args.config, {})
outline = settings.get("OUTLINE", "L")
if outline not in ("L", "rectangle"):
    stop(f"no abstract for OUTLINE = {outline}")
if outline == "L":
    notch_x, notch_y = setting("NOTCH_X"), setting("NOTCH_Y")
else:
    die_width, die_height = setting("DIE_WIDTH"), setting("DIE_HEIGHT")

# Find the size and the obstruction section
lines = open(args.lef).read().splitlines()
size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
if not size or len(size) < 4:
    stop(f"no SIZE in {args.lef}")
width, height = float(size[1]), float(size[3])
if outline == "L" and not (0 < notch_x < width and 0 < notch_y < height):
    stop(f"notch corner ({notch_x}, {notch_y}) lies outside the {width} by {height} um block")
if outline == "rectangle" and (round(width * 1000), round(height * 1000)) != (round(die_width * 1000), round(die_height * 1000)):
    stop(f"SIZE {number(width)} by {number(height)} um is not the {number(die_width)} by {number(die_height)} um rectangle")
start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
if start is None:
    stop(f"no OBS section in {args.lef}")
end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
if end is None:
    stop("OBS section has no END")

# Give every layer the outline: for the L, the strip below the notch and the leg west of it
if outline == "L":
    boxes = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]
else:
    boxes = [(0.0, 0.0, width, height)]
section = [lines[start]]
layers = []
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layers.append(words[1])
        section.append(line)
        section.extend(f"     RECT  {' '.join(number(value) for value in box)} ;" for box in boxes)
    elif words[:1] not in (["RECT"], ["POLYGON"]) and words:
        stop(f"unexpected statement in OBS: {line.strip()}")
section.append(lines[end])
if not layers:
    stop("OBS section names no layer")

with open(args.out, "w") as out:
    out.write("\n".join(lines[:start] + section + lines[end + 1:]) + "\n")
if outline == "L":
    print(f"abstract_notch: {len(layers)} layers blocked over the L, notch above ({number(notch_x)}, {number(notch_y)}) "
          f"left free, written to {args.out}")
else:
    print(f"abstract_notch: {len(layers)} layers blocked over the {number(width)} by {number(height)} um rectangle, "
          f"written to {args.out}")
