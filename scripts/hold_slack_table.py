#!/usr/bin/env python3
"""Hold slack before repair, counted by class and slack band."""
import sys
from collections import Counter

BANDS = ((-20, "< -20"), (-10, "< -10"), (0, "< 0"), (4, "< 4"), (8, "< 8"), (12, "< 12"))
INPUTS = ("in_", "out_", "apb_", "scan_")


def band(slack):
    for limit, name in BANDS:
        if slack < limit:
            return name
    return None


def kind(start, end, start_gate, end_gate):
    if start.startswith(INPUTS):
        return "from an input port"
    if start_gate == "port":
        return "from an ungated or pclk register"
    if end_gate in ("port", "other"):
        return "to a port or macro"
    if end.endswith("/SI"):
        return "scan input"
    if start_gate == end_gate:
        return "same clock gate"
    return "other clock gate"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: hold_slack_table.py hold_slack.tsv")
    counts = Counter()
    kinds = Counter()
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"hold_slack_table: line {number} has {len(fields)} fields")
            slack = float(fields[0])
            name = kind(*fields[1:])
            counts[(name, band(slack))] += 1
            kinds[name] += 1
    if not kinds:
        raise SystemExit(f"hold_slack_table: no endpoints in {sys.argv[1]}")
    print(f"{'endpoints by start':34s}" + "".join(f"{name:>8s}" for _, name in BANDS) + f"{'total':>8s}")
    for name in sorted(kinds):
        print(f"{name:34s}" + "".join(f"{counts[(name, band_name)]:8d}" for _, band_name in BANDS) + f"{kinds[name]:8d}")


if __name__ == "__main__":
    main()
