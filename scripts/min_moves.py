#!/usr/bin/env python3
"""Fewest cells that must move when cells of a placed database change width in place.

Reads the start DEF and the changed DEF, takes each cell's width from the changed DEF's master (the start
master for a cell that the change removed is ignored, as the cell is gone), and finds per row, by dynamic
programming, the least number of cells to shift or to take out of the row so that every remaining cell
fits, keeping the order of the cells in the row. A cell that stays where it was costs nothing; a shifted
cell, or one taken out of the row to go elsewhere, costs one. Fixed cells (taps) never move; macros sit outside the rows.
Fillers and decaps are free space. Cells that the change added are left out: they went to free sites.

This is an analysis, not a check: it prints the bound next to the number of cells that did move.
"""

import argparse
import collections
import pathlib
import re
import sys

FREE = re.compile(r"^(FILLER|DECAP)")


def read_widths(lefs):
    """Size of each master, and the names of the blocks (macros), which sit outside the rows."""
    widths = {}
    blocks = set()
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and macro:
                widths[macro] = (float(match.group(1)), float(match.group(2)))
            if macro and re.match(r"\s*CLASS\s+BLOCK\b", line):
                blocks.add(macro)
    return widths, blocks


def read_def(path):
    """Rows, database units and the components with master, place, orientation and status."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append(tuple(int(value) for value in match.groups()))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise ValueError(f"{path}: no rows or no components")
    cells = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread component text {statement.strip()[:60]}")
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: component {words[1]} is not placed")
        status, x, y, orient = match.groups()
        cells[words[1]] = (words[2], int(x), int(y), orient, status)
    return units, rows, cells


def row_minimum(cells, length):
    """Least cost to fit the row's cells, in site units: (start, width, fixed) sorted by start."""
    states = {0: 0}
    for start, width, fixed in cells:
        new = {}

        def put(end, cost):
            if cost < new.get(end, sys.maxsize):
                new[end] = cost

        for end, cost in states.items():
            if start >= end and start + width <= length:
                put(start + width, cost)
            if fixed:
                continue
            for shift in range(-3, 4):
                if shift and start + shift >= end and start + shift + width <= length:
                    put(start + shift + width, cost + 1)
            put(end, cost + 1)
        if not new:
            raise ValueError("a fixed cell overlaps the cells before it")
        states = {}
        best = sys.maxsize
        for end in sorted(new):
            if new[end] < best:
                states[end] = best = new[end]
    return min(states.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with every master of both DEFs")
    args = parser.parse_args()

    try:
        widths, blocks = read_widths(args.lef)
        units, rows, start = read_def(args.start)
        _, _, final = read_def(args.final)
        missing = {cell[0] for cell in list(start.values()) + list(final.values())} - set(widths)
        if missing:
            raise ValueError(f"no LEF size for {sorted(missing)[:5]}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"min_moves: ERROR {error}")
        return 1

    site = rows[0][3]
    counts = collections.Counter()
    by_row = collections.defaultdict(list)
    for name, (master, x, y, orient, status) in start.items():
        if FREE.match(master) or master in blocks:
            continue
        if name not in final:
            counts["removed"] += 1
            continue
        new_master, nx, ny, norient, _ = final[name]
        width = round(widths[new_master][0] * units)
        if width % site:
            raise SystemExit(f"min_moves: ERROR {new_master} is not a whole number of sites")
        counts["kept"] += 1
        if new_master != master:
            counts["changed"] += 1
        if (x, y, orient) != (nx, ny, norient):
            counts["moved"] += 1
        fixed = status == "FIXED"
        by_row[y].append((x, width, fixed))

    bound = 0
    for x0, y0, sites, step in rows:
        placed = sorted(((x - x0) // step, width // step, fixed)
                        for x, width, fixed in by_row[y0] if x0 <= x < x0 + sites * step)
        if placed:
            bound += row_minimum(placed, sites)
    print(f"min_moves: {counts['kept']} cells kept, {counts['changed']} of them on a new master, "
          f"{counts['removed']} removed (fillers and decaps left out)")
    print(f"min_moves: fewest cells that must move, keeping each row's order: {bound}")
    print(f"min_moves: cells that moved: {counts['moved']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
