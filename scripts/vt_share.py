#!/usr/bin/env python3
"""SLVT share, Vt mix and instance count of a placed design."""
import argparse
import os
import re
import sys
import tomllib
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--def", dest="def_file")
source.add_argument("--netlist")
parser.add_argument("--limits", required=True, help="sign-off limits with the cell ceiling")
parser.add_argument("--slvt-max-pct", type=float, required=True)
parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
args = parser.parse_args()

failures = []
VT_NAME = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def finish():
    print("VT SHARE FAIL" if failures else "VT SHARE PASS")
    if args.expect_fail:
        if failures:
            print(f"vt_share: the bad input fails, as it must ({len(failures)} findings)")
            sys.exit(0)
        print("vt_share: the bad input passed, so the check is blind to it")
        sys.exit(1)
    sys.exit(1 if failures else 0)


def fail(message):
    print(f"vt_share: FAIL {message}")
    failures.append(message)


# Read the ceiling
try:
    ceiling = int(tomllib.load(open(args.limits, "rb"))["cells"])
except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
    fail(f"no cell ceiling in {args.limits}: {error}")
    finish()

# Collect every instance with its master and placement status
instances = []
try:
    if args.def_file:
        print(f"vt_share: reading {args.def_file}")
        text = open(args.def_file).read()
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError("no COMPONENTS section")
        for component in section.group(2).split(";"):
            words = component.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"unparsed component '{component.strip()[:80]}'")
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            instances.append((words[1], words[2], status))
        if len(instances) != int(section.group(1)):
            raise ValueError(f"COMPONENTS gives {section.group(1)}, {len(instances)} read")
    else:
        print(f"vt_share: reading {args.netlist} (no physical cells)")
        netlist = Netlist(args.netlist)
        instances = [(name, master, "PLACED") for name, (master, _) in netlist.instances.items()]
except (OSError, ValueError) as error:
    fail(str(error))
    finish()

unplaced = [name for name, _, status in instances if status == "UNPLACED"]
if unplaced:
    fail(f"{len(unplaced)} instances not placed, first {unplaced[0]}")

# Sort by Vt, leaving out the filler and decap cells that routing adds
mix = Counter()
fill = 0
for name, master, _ in instances:
    if re.match(r"^(FILLER|DECAP)", master):
        fill += 1
        continue
    found = VT_NAME.search(master)
    if found:
        mix[found.group(1)] += 1
    else:
        mix["macro or other"] += 1
counted = sum(mix.values())
taps = sum(1 for _, master, _ in instances if master.startswith("TAPCELL"))

print(f"vt_share: {'Vt':<16}{'instances':>10}{'share':>9}")
for vt in ("L", "R", "SL", "SRAM", "macro or other"):
    if mix[vt] or vt in ("L", "R", "SL"):
        print(f"vt_share: {vt:<16}{mix[vt]:>10}{100.0 * mix[vt] / max(counted, 1):>8.1f}%")
print(f"vt_share: {'counted':<16}{counted:>10}   (taps {taps}, filler and decap {fill} left out)")

# Hold the SLVT share and the instance count to their limits
share = 100.0 * mix["SL"] / counted if counted else 100.0
print(f"vt_share: SLVT share {share:.2f}% of {counted} placed instances, limit {args.slvt_max_pct:g}%")
if not counted:
    fail("no instances counted")
elif share > args.slvt_max_pct:
    fail(f"SLVT share {share:.2f}% is above {args.slvt_max_pct:g}%")
print(f"vt_share: {counted} placed instances, ceiling {ceiling}")
if counted > ceiling:
    fail(f"{counted} placed instances, above the ceiling of {ceiling}")
finish()
