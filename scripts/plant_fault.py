#!/usr/bin/env python3
"""Planted netlist fault for the failing cases of the simulation checks."""
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--case", required=True, help="JSON file with a reason and a list of pin edits")
parser.add_argument("--out", required=True)
args = parser.parse_args()

case = json.load(open(args.case))
text = open(args.netlist).read()

# Reconnect each named pin, in the instance found by its name
for edit in case["edits"]:
    name = re.escape(edit["instance"])
    instance = re.search(r"(?:\\" + name + r"\s|\b" + name + r"\b)\s*\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"plant_fault: no instance {edit['instance']} in {args.netlist}")
    body = instance.group(1)
    pin = re.search(r"\.\s*" + re.escape(edit["pin"]) + r"\s*\(([^()]*)\)", body)
    if not pin:
        sys.exit(f"plant_fault: {edit['instance']} has no pin {edit['pin']}")
    start = instance.start(1) + pin.start(1)
    end = instance.start(1) + pin.end(1)
    print(f"plant_fault: {edit['instance']}.{edit['pin']} moved from {pin.group(1).strip()} to {edit['net']}")
    text = text[:start] + edit["net"] + text[end:]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(text)
print(f"plant_fault: {case['reason']}")
