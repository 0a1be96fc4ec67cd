#!/usr/bin/env python3
"""Port arcs of two Liberty views compared."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old", help="Liberty view of the earlier database")
parser.add_argument("new", help="Liberty view of the later database")
parser.add_argument("--worst", type=int, default=5, help="arcs to list")
args = parser.parse_args()


def arcs(path):
    """The first table value of each arc (least transition and load), by pin, related pin, timing type and
    table, with the first index of each axis."""
    found = {}
    templates = {}
    template = None
    pin = related = kind = table = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'lu_table_template\(([^)]+)\)', text)
        if match:
            template = match.group(1)
            templates[template] = []
            continue
        match = re.match(r'index_\d\("([^",]+)', text)
        if match and template and pin is None:
            templates[template].append(float(match.group(1)))
            continue
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?;', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*([a-z_]+);', text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([^)]*)\)', text)
        if match:
            table = match.group(1)
            axes = tuple(templates.get(match.group(2), []))
            continue
        match = re.match(r'index_\d\("([^",]+)', text)
        if match and table:
            axes = axes + (float(match.group(1)),)
            continue
        if pin and table and "values(" in text:
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split("values(")[-1])
            if numbers:
                found[(pin, related, kind or "combinational", table)] = (float(numbers[0]), axes)
            table = None
    return found


old = arcs(args.old)
new = arcs(args.new)
if not old or not new:
    sys.exit("view_arcs: no timing arcs read")
missing = sorted(set(old) ^ set(new))
for key in missing[:args.worst]:
    print(f"view_arcs: arc in one view only: {' '.join(key)}")
shared = sorted(set(old) & set(new))
apart = [key for key in shared if old[key][1] != new[key][1]]
changes = sorted(((new[key][0] - old[key][0], key) for key in shared if old[key][1] == new[key][1]),
                 key=lambda item: -abs(item[0]))
print(f"view_arcs: {len(shared)} arcs in both views, {len(missing)} in one only, "
      f"{len(apart)} whose first table point differs and are left out")
for change, key in changes[:args.worst]:
    pin, related, kind, table = key
    print(f"view_arcs: {change:+8.2f}  {pin} from {related} {kind} {table}  ({old[key][0]:.2f} to {new[key][0]:.2f})")
by_kind = {}
for change, (pin, related, kind, table) in changes:
    by_kind.setdefault(kind, []).append(change)
for kind, values in sorted(by_kind.items()):
    print(f"view_arcs: {kind:<22} {len(values):6d} arcs, change {min(values):+.2f} to {max(values):+.2f}")
