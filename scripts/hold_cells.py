#!/usr/bin/env python3
"""Hold cells of a netlist by destination and master."""
import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import Netlist  # noqa: E402

CLASSES = ("register D, other clock gate", "register D, same clock gate", "register D, input port", "scan input",
           "SRAM input", "output port", "other")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|CLKBUF|HB)")
MAX_DEPTH = 40


def say(message):
    print(f"hold_cells: {message}", flush=True)


def read_liberty(paths):
    """Directions of each cell's pins and each cell's area."""
    directions = {}
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return directions, areas


class Design:
    """Drivers and loads of every net, with pin directions from Liberty."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            cell_pins = directions.get(master)
            if cell_pins is None:
                missing.add(master)
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.resolve(net)
                if cell_pins.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        unknown = {m for m in missing if not m.startswith(("TAPCELL", "FILLER", "DECAP", "FILLCELL"))}
        if unknown:
            raise SystemExit(f"hold_cells: no Liberty for {sorted(unknown)[:5]}")

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return self.netlist.resolve(net) if net else None

    def inputs(self, name, directions):
        master, pins = self.netlist.instances[name]
        return [self.netlist.resolve(net) for pin, net in pins.items()
                if net and directions[master].get(pin) == "input"]

    def outputs(self, name, directions):
        master, pins = self.netlist.instances[name]
        return [self.netlist.resolve(net) for pin, net in pins.items()
                if net and directions[master].get(pin) == "output"]


def is_register(master):
    return master.startswith(("SDFH", "SDFL", "DFF", "ASYNC_DFF", "DLL", "DHL"))


def is_end(master):
    return is_register(master) or "fakeram" in master or master.startswith("ICG")


def clock_gate_of(design, name, cache):
    """The clock gate, or the clock port, at the root of a register's clock pin."""
    net = design.pin_net(name, "CLK")
    start = net
    if net in cache:
        return cache[net]
    for _ in range(MAX_DEPTH):
        driver = design.driver.get(net)
        if driver is None:
            result = f"port {net}"
            break
        inst, _pin = driver
        master = design.master(inst)
        if master.startswith("ICG"):
            result = inst
            break
        if not TREE_CELL.match(master):
            result = f"cell {inst}"
            break
        net = design.pin_net(inst, "A")
    else:
        result = "unknown"
    cache[start] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power", help="the sign-off power check's instances.tsv")
    parser.add_argument("--prefix", default="hold", help="name prefix of the cells that hold repair inserts")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--max", type=int, help="fail when there are more hold cells than this")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    directions, areas = read_liberty(args.liberty)
    design = Design(netlist, directions)
    holds = {name for name in netlist.instances if name.startswith(args.prefix)}
    if not holds:
        raise SystemExit(f"hold_cells: no instance named {args.prefix}* in {args.netlist}")
    say(f"{len(holds)} hold cells")

    gate_cache = {}
    classes = Counter()
    by_master = Counter()
    area_by_class = Counter()
    members = defaultdict(list)
    for name in sorted(holds):
        # Follow the chain of hold cells to its loads
        cell = name
        for _ in range(MAX_DEPTH):
            nets = design.outputs(cell, directions)
            following = [inst for net in nets for inst, _pin in design.loads.get(net, []) if inst in holds]
            if not following:
                break
            cell = following[0]
        ends = [(inst, pin) for net in design.outputs(cell, directions) for inst, pin in design.loads.get(net, [])
                if inst not in holds]
        ports = [net for net in design.outputs(cell, directions) if net in netlist.ports]

        # Where the chain feeds logic, follow that logic to the registers, macros or ports it reaches
        frontier = [inst for inst, _pin in ends if not is_end(design.master(inst))]
        ends = [(inst, pin) for inst, pin in ends if is_end(design.master(inst))]
        reached = set()
        for _ in range(MAX_DEPTH):
            if ends or ports or not frontier:
                break
            following = []
            for inst in frontier:
                if inst in reached:
                    continue
                reached.add(inst)
                for net in design.outputs(inst, directions):
                    if net in netlist.ports:
                        ports.append(net)
                    for load, pin in design.loads.get(net, []):
                        if is_end(design.master(load)):
                            ends.append((load, pin))
                        else:
                            following.append(load)
            frontier = following

        # Walk back from the first cell of the chain to the registers that launch into it
        head = name
        for _ in range(MAX_DEPTH):
            previous = [design.driver.get(net) for net in design.inputs(head, directions)]
            previous = [driver[0] for driver in previous if driver and driver[0] in holds]
            if not previous:
                break
            head = previous[0]
        launches = set()
        frontier = design.inputs(head, directions)
        seen = set()
        for _ in range(MAX_DEPTH):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                driver = design.driver.get(net)
                if driver is None:
                    launches.add(f"input {net}")
                    continue
                inst = driver[0]
                master = design.master(inst)
                if is_register(master) or master.startswith("ICG"):
                    launches.add(clock_gate_of(design, inst, gate_cache) if is_register(master) else inst)
                elif "fakeram" in master:
                    launches.add(f"macro {inst}")
                else:
                    following.extend(design.inputs(inst, directions))
            frontier = following
            if not frontier:
                break

        # Class by the first end found
        kind = "other"
        for inst, pin in ends:
            master = design.master(inst)
            if "fakeram" in master:
                kind = "SRAM input"
                break
            if is_register(master) and pin == "SI":
                kind = "scan input"
                break
            if is_register(master) and pin == "D":
                capture = clock_gate_of(design, inst, gate_cache)
                if any(launch.startswith("input ") for launch in launches):
                    kind = "register D, input port"
                elif launches == {capture}:
                    kind = "register D, same clock gate"
                else:
                    kind = "register D, other clock gate"
                break
        if kind == "other" and ports:
            kind = "output port"
        classes[kind] += 1
        master = design.master(name)
        by_master[master] += 1
        area_by_class[kind] += areas.get(master, 0.0)
        members[kind].append(name)

    power = {}
    total_power = 0.0
    if args.power:
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                value = float(row["total_w"])
                power[row["instance"]] = value
                total_power += value
        missing = [name for name in holds if name not in power]
        if missing:
            raise SystemExit(f"hold_cells: {len(missing)} hold cells missing from {args.power}, such as {missing[0]}")

    lines = [f"hold cells: {len(holds)}", f"hold cell area um2: {sum(area_by_class.values()):.2f}"]
    if power:
        hold_power = sum(power[name] for name in holds)
        lines.append(f"hold cell power mW: {hold_power * 1e3:.3f} of {total_power * 1e3:.3f} "
                     f"({100 * hold_power / total_power:.2f}%)")
    lines.append("")
    lines.append(f"{'destination':32s} {'cells':>7s} {'area um2':>9s} {'power uW':>9s}")
    for kind in CLASSES:
        watts = sum(power.get(name, 0.0) for name in members[kind])
        lines.append(f"{kind:32s} {classes[kind]:7d} {area_by_class[kind]:9.2f} {watts * 1e6:9.1f}")
    lines.append("")
    lines.append(f"{'master':32s} {'cells':>7s} {'area um2':>9s}")
    for master, count in by_master.most_common():
        lines.append(f"{master:32s} {count:7d} {count * areas.get(master, 0.0):9.2f}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines[:12 + len(CLASSES)]:
        print(line)
    sample = Path(args.out).with_suffix(".cells.tsv")
    with open(sample, "w") as handle:
        for kind in CLASSES:
            for name in members[kind]:
                handle.write(f"{kind}\t{name}\t{design.master(name)}\n")
    say(f"wrote {args.out} and {sample}")
    if args.max is not None:
        if len(holds) > args.max:
            raise SystemExit(f"hold_cells: FAIL {len(holds)} hold cells, more than {args.max}")
        say(f"PASS {len(holds)} hold cells, at most {args.max}")


if __name__ == "__main__":
    main()
