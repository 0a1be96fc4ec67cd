#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_cells import CELL_NAME, build_models, kit_model_dir, read_kit_models  # noqa: E402
from verilog_netlist import Netlist  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--wall", type=int, default=900, help="seconds allowed for the simulation")
parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
args = parser.parse_args()

failures = []


def fail(message):
    print(f"scan_shift: FAIL {message}")
    failures.append(message)


def finish():
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    if args.expect_fail:
        if failures:
            print(f"scan_shift: the bad input fails, as it must ({len(failures)} findings)")
            sys.exit(0)
        print("scan_shift: the bad input passed, so the check is blind to it")
        sys.exit(1)
    sys.exit(1 if failures else 0)


started = time.time()
os.makedirs(args.out, exist_ok=True)

# Read the netlist and the cells' pin directions
print(f"scan_shift: reading {args.netlist}")
try:
    netlist = Netlist(args.netlist)
    kit_cells, _ = read_kit_models(kit_model_dir())
except (OSError, ValueError) as error:
    fail(str(error))
    finish()
print(f"scan_shift: {len(netlist.instances)} instances")

# Index the loads of every net
loads = defaultdict(list)
for name, (master, pins) in netlist.instances.items():
    found = CELL_NAME.match(master)
    if not found:
        continue
    directions = dict(kit_cells.get(found.group(1), {}).get("ports", []))
    for pin, net in pins.items():
        if net and directions.get(pin) == "input":
            loads[netlist.resolve(net)].append((name, pin))
port_loads = defaultdict(list)
for port, direction in netlist.ports.items():
    if direction == "output":
        port_loads[netlist.resolve(port)].append(port)


def kind(master):
    base = CELL_NAME.match(master).group(1) if CELL_NAME.match(master) else master
    if base.startswith("SDF"):
        return "flop"
    if re.match(r"^D[HL]Lx", base):
        return "latch"
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    return "other"


def next_elements(net):
    """Find the chain elements and ports that a net reaches through buffers and inverters."""
    found = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inverted = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in port_loads.get(net, []):
            found.append(("port", port, inverted))
        for name, pin in loads.get(net, []):
            master, pins = netlist.instances[name]
            cell = kind(master)
            if cell == "flop" and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell == "latch" and pin == "D":
                found.append(("latch", name, inverted))
            elif cell in ("buffer", "inverter") and pin == "A" and pins.get("Y"):
                front.append((netlist.resolve(pins["Y"]), inverted ^ (cell == "inverter")))
    return found


# Trace each chain from scan_in to scan_out
scan_flops = {name for name, (master, _) in netlist.instances.items() if kind(master) == "flop"}
print(f"scan_shift: {len(scan_flops)} scan flops, tracing {args.chains} chains")
chains = []
on_chain = set()
for index in range(args.chains):
    port = f"scan_in[{index}]"
    if port not in netlist.ports:
        fail(f"no port {port}")
        chains.append(None)
        continue
    net = netlist.resolve(port)
    length = 0
    latches = 0
    inverted = 0
    end = None
    while True:
        reached = [item for item in next_elements(net) if item[0] != "port" or item[1].startswith("scan_out")]
        if len(reached) != 1:
            what = ", ".join(f"{element} {name}" for element, name, _ in reached) or "nothing"
            fail(f"chain {index} after {length} flops: net {net} reaches {what}")
            break
        element, name, path_inverted = reached[0]
        inverted ^= path_inverted
        if element == "port":
            end = name
            break
        if name in on_chain:
            fail(f"chain {index} meets {name} a second time")
            break
        on_chain.add(name)
        pins = netlist.instances[name][1]
        if element == "flop":
            length += 1
            output = "QN" if pins.get("QN") else "Q"
            inverted ^= output == "QN"
        else:
            latches += 1
            output = "Q"
        if not pins.get(output):
            fail(f"chain {index}: {name} has no {output} connection")
            break
        net = netlist.resolve(pins[output])
    if end is not None and end != f"scan_out[{index}]":
        fail(f"chain {index} ends at {end}")
    if end is None:
        chains.append(None)
        continue
    chains.append((length, inverted, latches))
    print(f"scan_shift: chain {index:2d}: {length} flops, {latches} lockup latches, "
          f"{'inverting' if inverted else 'not inverting'}")

# Hold the chains to the flop count and to balance
off_chain = sorted(scan_flops - on_chain)
if off_chain:
    fail(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
lengths = [chain[0] for chain in chains if chain]
if lengths:
    spread = max(lengths) - min(lengths)
    print(f"scan_shift: chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in all")
    if spread > 1:
        fail(f"chain lengths differ by {spread}, more than one flop")
if failures:
    finish()

# Write the chain table for the testbench
include = os.path.join(args.out, "scan_chains.svh")
with open(include, "w") as handle:
    handle.write(f"// Generated by scripts/scan_shift.py from {os.path.basename(args.netlist)}\n")
    handle.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
    handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};\n")
    handle.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(f"1'b{chain[1]}" for chain in chains) + "};\n")

# Build the cell models and the file lists
try:
    sources, libraries = build_models(netlist.masters(), os.path.join(args.out, "models"))
except (OSError, LookupError) as error:
    fail(str(error))
    finish()
with open(os.path.join(args.out, "sources.txt"), "w") as handle:
    handle.write("\n".join(sources + [os.path.abspath(args.netlist), os.path.join(PROJECT, "sim", "scan_shift_tb.sv")]) + "\n")
with open(os.path.join(args.out, "libraries.txt"), "w") as handle:
    handle.write("\n".join(libraries) + "\n")

# Shift through every chain in the simulator
log = os.path.join(args.out, "scan_shift.log")
print(f"scan_shift: simulating, log in {log}")
simulated = time.time()
command = [os.path.join(PROJECT, "tools", "simulate.sh"), "--sources", os.path.join(args.out, "sources.txt"),
           "--libraries", os.path.join(args.out, "libraries.txt"), "--include", args.out,
           "--top", "scan_shift_tb", "--seed", str(args.seed), "--log", log, "--wall", str(args.wall)]
status = subprocess.run(command).returncode
print(f"scan_shift: simulation ended with status {status} after {time.time() - simulated:.0f} s")

# Read the testbench's verdict
result = None
if os.path.exists(log):
    for line in open(log):
        if line.startswith("scan_shift_tb:"):
            print(line.rstrip())
            words = line.split()
            if words[1:2] == ["verdict"]:
                result = words[2]
if status != 0:
    fail(f"the simulator exited with status {status}")
if result is None:
    fail("the testbench printed no verdict")
elif result != "PASS":
    fail("the testbench found chains that do not shift")
print(f"scan_shift: {time.time() - started:.0f} s in all")
finish()
