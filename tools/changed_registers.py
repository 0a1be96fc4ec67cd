#!/usr/bin/env python3
"""Registers whose next state differs between two netlists, from the equivalence report"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

report = json.load(open(args.report))
diagnosis = report.get("diagnosis") or {}
if report.get("verdict") == "EQUIVALENT":
    sys.exit("changed_registers: the netlists are equivalent")
if "failing" not in diagnosis:
    sys.exit(f"changed_registers: no list of points in the report (verdict {report.get('verdict')})")
if diagnosis.get("undecided") or diagnosis.get("open") or diagnosis.get("unmatched"):
    sys.exit("changed_registers: some points are undecided, open or unpaired")
registers = []
for failing in diagnosis["failing"]:
    point = failing["golden"]
    if failing["candidate"] != point:
        sys.exit(f"changed_registers: {point} is paired with {failing['candidate']}")
    name, _, pin = point.rpartition(":")
    if pin != "data" or not name:
        sys.exit(f"changed_registers: {point} is not the data input of a register")
    registers.append(name)
if not registers or len(registers) != diagnosis.get("failing_found"):
    sys.exit(f"changed_registers: {len(registers)} points listed, {diagnosis.get('failing_found')} found")
open(args.out, "w").write("".join(f"{name}\n" for name in sorted(set(registers))))
print(f"changed_registers: {len(set(registers))} registers change their next state")
