#!/usr/bin/env python3
"""Floorplan and scan check of a placed l4lb_rewrite DEF."""
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--expect-fail", action="store_true", help="pass only if some check fails")
parser.add_argument("--routed", action="store_true",
                    help="a routed DEF: utilization is reported, since the target holds at placement")
args = parser.parse_args()

failures = []
checks = 0


def check(ok, what, detail=""):
    global checks
    checks += 1
    print(("PASS " if ok else "FAIL ") + what + (f" ({detail})" if detail else ""))
    if not ok:
        failures.append(what)


def config_values(path, values=None):
    values = {} if values is None else values
    for line in open(path):
        included = re.match(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            config_values(os.path.join(os.path.dirname(path), included.group(1)), values)
            continue
        if re.match(r"^\s*-?include\b", line):
            sys.exit(f"check_floorplan: cannot follow '{line.strip()}' in {path}")
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


config = config_values(args.config)
outline = config.get("OUTLINE", "L")
if outline not in ("L", "rectangle"):
    sys.exit(f"check_floorplan: no checks for OUTLINE = {outline}")
rectangle = outline == "rectangle"
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
die_side = float(config["DIE_SIDE"])
notch_x = float(config["NOTCH_X"])
notch_y = float(config["NOTCH_Y"])
margin = float(config["CORE_MARGIN"])
target = float(config["TARGET_UTILIZATION"])
chain_count = int(config["SCAN_CHAINS"])
lockup = config["LOCKUP_LATCH"]
lockup_kind = lockup.split("_")[0]
if rectangle:
    die_width = float(config["DIE_WIDTH"])
    die_height = float(config["DIE_HEIGHT"])
    pin_east_from = float(config["PIN_EAST_FROM"])
    pin_east_to = float(config["PIN_EAST_TO"])

# Read cell sizes, classes and pin directions from the kit's LEF
masters = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    name = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "CLASS" and not masters[name]["class"]:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and words[0] == "DIRECTION":
            masters[name]["pins"][pin] = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
print(f"check_floorplan: {len(masters)} cells read from {lef_dir}")

# Read the DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section(name):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]


def in_notch(lx, ly, ux, uy):
    return ux > notch_x + 1e-3 and uy > notch_y + 1e-3 and lx < die[2] and ly < die[3]


components = {}
for item in statements(section("COMPONENTS")):
    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
    if not found:
        found = re.match(r"-\s+(\S+)\s+(\S+)", item)
        components[found.group(1)] = {"master": found.group(2), "placed": False}
        continue
    name, master, status, x, y, orient = found.groups()
    width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    components[name] = {"master": master, "placed": True, "box": (x, y, x + width, y + height), "orient": orient}
print(f"check_floorplan: {len(components)} components in {args.def_file}")

pins = {}
for item in statements(section("PINS")):
    name = re.match(r"-\s+(\S+)", item).group(1)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
    layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
    pins[name.replace("\\", "")] = {
        "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        "layer": layer.group(1) if layer else None,
    }

nets = {}
wires = []
for item in statements(section("NETS")):
    name = re.match(r"-\s+(\S+)", item).group(1)
    members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in members]
    for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=NEW|$)", item, re.S):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)", rest)
        wires.append((layer, points))
components = {name.replace("\\", ""): value for name, value in components.items()}

special = []
for item in statements(section("SPECIALNETS")):
    for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=NEW|$)", item, re.S):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)", rest)
        special.append((layer, float(width) / units, points))

rows = []
for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
    site, x, y, count, _, step, _ = found.groups()
    x, y = float(x) / units, float(y) / units
    rows.append((x, y, x + int(count) * float(step) / units, y + 0.27))

blockages = section("BLOCKAGES")

# Standard-cell and macro area, filler cells left out
cell_area = 0.0
macro_area = 0.0
for name, comp in components.items():
    width, height = masters.get(comp["master"], {"size": (0.0, 0.0)})["size"]
    if masters.get(comp["master"], {}).get("class", "") == "CORE SPACER":
        continue
    if masters.get(comp["master"], {}).get("class", "").startswith("BLOCK"):
        macro_area += width * height
    else:
        cell_area += width * height

if rectangle:
    # Check the die against the settings
    die_points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    die_xs = sorted({float(x) / units for x, _ in die_points})
    die_ys = sorted({float(y) / units for _, y in die_points})
    spans = len(die_xs) == 2 and len(die_ys) == 2 and all(
        abs(have - want) < 1e-3 for have, want in zip(die_xs + die_ys, (0.0, die_width, 0.0, die_height)))
    check(len(die_points) in (2, 4) and spans,
          f"die is the {die_width:g} by {die_height:g} um rectangle",
          " ".join(f"({float(x) / units:g}, {float(y) / units:g})" for x, y in die_points))

    # Utilization over the rectangle's core
    core = (margin, margin, die_width - margin, die_height - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    detail = f"{utilization:.1f}% of {core_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target {target:.0f}%"
    if args.routed:
        print(f"INFO utilization over the core after routing, filler cells left out ({detail})")
    else:
        check(abs(utilization - target) <= 6.0, "utilization over the core within 6 points of the target", detail)

    unplaced = [name for name, comp in components.items() if not comp["placed"]]
    check(not unplaced, "every component is placed", f"{len(unplaced)} unplaced")
else:
    # Utilization over the L
    core_side = die_side - 2 * margin
    l_area = core_side * core_side - (die[2] - margin - notch_x) * (die[3] - margin - notch_y)
    utilization = 100.0 * (cell_area + macro_area) / l_area
    detail = f"{utilization:.1f}% of {l_area:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, target {target:.0f}%"
    if args.routed:
        print(f"INFO utilization over the L after routing, filler cells left out ({detail})")
    else:
        check(abs(utilization - target) <= 6.0, "utilization over the L within 6 points of the target", detail)

    # Empty notch on every layer
    unplaced = [name for name, comp in components.items() if not comp["placed"]]
    check(not unplaced, "every component is placed", f"{len(unplaced)} unplaced")
    inside = [name for name, comp in components.items() if comp["placed"] and in_notch(*comp["box"])]
    check(not inside, "no cell or macro in the notch", ", ".join(inside[:5]))
    check(not [r for r in rows if in_notch(*r)], "no placement row in the notch")
    notch_pins = [name for name, pin in pins.items() if pin["at"] and pin["at"][0] >= notch_x and pin["at"][1] >= notch_y]
    check(not notch_pins, "no pin on the notch edges", ", ".join(notch_pins[:5]))
    notch_supply = 0
    for layer, width, points in special:
        xs = [float(p[0]) / units for p in points if p[0] != "*"]
        ys = [float(p[1]) / units for p in points if p[1] != "*"]
        # A special wire has no end extension, so it widens across its run only
        across_x = width / 2 if len(set(xs)) == 1 else 0.0
        across_y = width / 2 if len(set(ys)) == 1 else 0.0
        if xs and ys and in_notch(min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y):
            notch_supply += 1
    check(notch_supply == 0, "no supply shape in the notch", f"{notch_supply} shapes")
    notch_wires = 0
    for layer, points in wires:
        xs = [float(p[0]) / units for p in points if p[0] != "*"]
        ys = [float(p[1]) / units for p in points if p[1] != "*"]
        if xs and ys and in_notch(min(xs), min(ys), max(xs), max(ys)):
            notch_wires += 1
    check(notch_wires == 0, "no signal wire in the notch", f"{notch_wires} wires")
    routing_blocked = set(re.findall(r"-\s*LAYER\s+(\S+)", blockages))
    expected_layers = {f"M{n}" for n in range(1, 10)}
    # The flow's final DEF drops routing blockages, so a routed DEF is held to its wires in the notch alone.
    if args.routed:
        print("INFO routing blockages are not written to the final DEF; the notch is checked for wires and supply shapes")
    else:
        check(expected_layers <= routing_blocked, "routing blockages on M1 to M9 over the notch",
              "missing " + " ".join(sorted(expected_layers - routing_blocked)) if not expected_layers <= routing_blocked else "")
    check(re.search(r"-\s*PLACEMENT\s*(?!\+\s*SOFT)", blockages) is not None, "hard placement blockage over the notch")

# Keep-outs around macros: no standard cell overlaps a macro
macros = {n: c for n, c in components.items() if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
overlaps = []
for name, comp in components.items():
    if name in macros or not comp["placed"]:
        continue
    lx, ly, ux, uy = comp["box"]
    for macro, mcomp in macros.items():
        mlx, mly, mux, muy = mcomp["box"]
        if lx < mux and mlx < ux and ly < muy and mly < uy:
            overlaps.append(name)
check(not overlaps, "no standard cell over a macro", ", ".join(overlaps[:5]))

# Macros: count, region and the pin edge facing the logic (pins on the west edge in N and FS, east in FN)
expected = {
    "u_vip_way0_lo": ("fakeram_256x128", "FN", "vip"), "u_vip_way0_hi": ("fakeram_256x64", "FN", "vip"),
    "u_vip_way1_lo": ("fakeram_256x128", "N", "vip"), "u_vip_way1_hi": ("fakeram_256x64", "N", "vip"),
    "u_pool_v0": ("fakeram7_64x256", "FS", "pool"), "u_pool_v1": ("fakeram7_64x256", "N", "pool"),
    "u_dip_bank0": ("fakeram_256x128", "FN", "dip"), "u_dip_bank1": ("fakeram_256x128", "N", "dip"),
    "u_dip_bank2": ("fakeram_256x128", "FN", "dip"), "u_dip_bank3": ("fakeram_256x128", "N", "dip"),
}
if rectangle and config.get("POOL_FACE", "west") == "east":
    # Pools back to back with the VIP group, pins east: v1 in FN, v0 turned about (S)
    expected["u_pool_v0"] = ("fakeram7_64x256", "S", "pool")
    expected["u_pool_v1"] = ("fakeram7_64x256", "FN", "pool")
check(len(macros) == len(expected), "ten macros", f"{len(macros)} found")
if rectangle:
    # VIP ways in the west half, pools east of them, DIP banks in the east half
    vip_east = max((c["box"][2] for n, c in macros.items() if "u_vip_way" in n and c["placed"]), default=die_width / 2)
    rectangle_region = {
        "vip": lambda box: box[2] <= die_width / 2,
        "pool": lambda box: box[0] >= vip_east and box[2] <= die_width / 2,
        "dip": lambda box: box[0] >= die_width / 2,
    }
placed_boxes = {}
for pattern, (master, orient, region) in expected.items():
    found = [(n, c) for n, c in macros.items() if pattern in n and c["master"] == master]
    if len(found) != 1:
        check(False, f"{pattern} found once as {master}", f"{len(found)} found")
        continue
    name, comp = found[0]
    lx, ly, ux, uy = comp["box"]
    placed_boxes[pattern] = comp["box"]
    if rectangle:
        placed_well = rectangle_region[region](comp["box"])
    elif region == "vip":
        placed_well = ux <= notch_x and uy >= notch_y
    elif region == "pool":
        placed_well = ux <= notch_x and abs(ux - notch_x) < 10 and ly < notch_y + 60
    else:
        placed_well = lx >= notch_x and notch_y - uy < 10 and uy <= notch_y
    check(comp["orient"] == orient and placed_well, f"{pattern} in the {region} region, pins facing its logic",
          f"{comp['orient']} at ({lx:.1f}, {ly:.1f})")

if rectangle:
    # Pair the macros across their channels: FN west of N, pool v1 over v0
    pairs = [("u_vip_way0_lo", "u_vip_way1_lo", "west"), ("u_vip_way0_hi", "u_vip_way1_hi", "west"),
             ("u_dip_bank0", "u_dip_bank1", "west"), ("u_dip_bank2", "u_dip_bank3", "west"),
             ("u_pool_v0", "u_pool_v1", "south")]
    apart = []
    for first, second, where in pairs:
        if first not in placed_boxes or second not in placed_boxes:
            apart.append(f"{first} and {second}")
        elif where == "west" and placed_boxes[first][2] > placed_boxes[second][0] + 1e-3:
            apart.append(f"{first} and {second}")
        elif where == "south" and placed_boxes[first][3] > placed_boxes[second][1] + 1e-3:
            apart.append(f"{first} and {second}")
    check(not apart, "macro pairs face each other across their channels", ", ".join(apart))

    # Macros inside the core and clear of each other
    outside = [n for n, c in macros.items() if not c["placed"] or not (
        c["box"][0] >= core[0] - 1e-3 and c["box"][1] >= core[1] - 1e-3 and
        c["box"][2] <= core[2] + 1e-3 and c["box"][3] <= core[3] + 1e-3)]
    check(not outside, "every macro inside the core", ", ".join(outside[:5]))
    macro_names = sorted(n for n, c in macros.items() if c["placed"])
    crossing = []
    for index, first in enumerate(macro_names):
        for second in macro_names[index + 1:]:
            alx, aly, aux, auy = macros[first]["box"]
            blx, bly, bux, buy = macros[second]["box"]
            if alx < bux and blx < aux and aly < buy and bly < auy:
                crossing.append(f"{first} and {second}")
    check(not crossing, "no macro overlaps another", ", ".join(crossing[:3]))

# Pin sides
edges = (0.0, 0.0, die_width, die_height) if rectangle else die


def side(at):
    x, y = at
    gaps = {"west": abs(x - edges[0]), "east": abs(x - edges[2]), "south": abs(y - edges[1]), "north": abs(y - edges[3])}
    nearest = min(gaps, key=gaps.get)
    return nearest if gaps[nearest] < 1.0 else "inside"


if rectangle:
    mid_west = die_height / 2
    east_span = lambda at: pin_east_from <= at[1] <= pin_east_to
    pin_rule = (f"pins on their edges: ingress west, egress south, APB and scan on the east edge from "
                f"{pin_east_from:g} to {pin_east_to:g} um, clk and rst_n mid-west")
else:
    mid_west = die[3] / 2
    east_span = lambda at: at[1] < notch_y
    pin_rule = "pins on their sides: ingress west, egress south, APB and scan on the east leg, clk and rst_n mid-west"
rules = [
    (r"^(clk|rst_n)$", "west", lambda at: abs(at[1] - mid_west) <= 6.0),
    (r"^in_", "west", None),
    (r"^out_", "south", None),
    (r"^(apb_|scan_|test_mode$|pclk$|presetn$)", "east", east_span),
]
wrong = []
missing = 0
for name, pin in pins.items():
    base = name.split("[")[0]
    if name in ("VDD", "VSS"):
        continue
    if pin["at"] is None:
        missing += 1
        continue
    for pattern, want, extra in rules:
        if re.match(pattern, base):
            if side(pin["at"]) != want or (extra and not extra(pin["at"])):
                wrong.append(name)
            break
    else:
        wrong.append(name)
check(missing == 0, "every signal pin is placed", f"{missing} unplaced")
check(not wrong, pin_rule, ", ".join(wrong[:6]))

# Scan chains: trace each from scan_in to scan_out
net_of = {}
for net, members in nets.items():
    for inst, pin in members:
        net_of[(inst, pin)] = net
pin_net = {}
for net, members in nets.items():
    for inst, pin in members:
        if inst == "PIN":
            pin_net[pin.replace("\\", "")] = net


def is_output(inst, pin):
    master = components.get(inst, {}).get("master", "")
    return masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"


def clock_of(net, depth=0):
    for inst, pin in nets.get(net, []):
        if inst == "PIN" and pin in ("clk", "pclk"):
            return pin
    if depth > 40:
        return None
    for inst, pin in nets.get(net, []):
        if inst != "PIN" and is_output(inst, pin):
            master = components[inst]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            return clock_of(net_of.get((inst, source)), depth + 1)
    return None


scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}


def drives_scan_out(inst):
    return any(i == "PIN" and p.startswith("scan_out") for i, p in nets.get(net_of.get((inst, "Y")), []))


def next_in_chain(net):
    """The scan input, lockup latch or scan_out driver that a net reaches, through repeaters and hold buffers."""
    front = [net]
    for _ in range(64):
        found = []
        repeaters = []
        for current in front:
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or is_output(inst, pin):
                    continue
                master = components[inst]["master"]
                if (pin == "SI" and inst in scan_flops) or (master.startswith(lockup_kind) and pin == "D"):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", master):
                    if drives_scan_out(inst):
                        found.append((inst, pin))
                    else:
                        repeaters.append(net_of.get((inst, "Y")))
        if found:
            return found
        front = [n for n in repeaters if n]
    return []
on_chain = {}
lengths = []
bad_lockups = []
latches = 0
for index in range(chain_count):
    net = pin_net.get(f"scan_in[{index}]")
    flops = []
    previous_clock = None
    after_latch = False
    ended = False
    for _ in range(len(components) + 2):
        if any(i == "PIN" and p == f"scan_out[{index}]" for i, p in nets.get(net, [])):
            ended = True
            break
        step = next_in_chain(net)
        if not step:
            break
        inst, pin = step[0]
        master = components[inst]["master"]
        if master.startswith(lockup_kind):
            after_latch = True
            latches += 1
            if previous_clock != "pclk" or clock_of(net_of.get((inst, "CLK"))) != "pclk":
                bad_lockups.append(inst)
            net = net_of.get((inst, "Q"))
            continue
        if pin == "A":
            ended = any(ii == "PIN" and pp == f"scan_out[{index}]" for ii, pp in nets.get(net_of.get((inst, "Y")), []))
            break
        clock = clock_of(net_of.get((inst, "CLK")))
        if previous_clock == "pclk" and clock == "clk" and not after_latch:
            bad_lockups.append(inst)
        if after_latch and not (previous_clock == "pclk" and clock == "clk"):
            bad_lockups.append(inst)
        after_latch = False
        if previous_clock == "clk" and clock == "pclk":
            bad_lockups.append(inst)
        previous_clock = clock
        flops.append(inst)
        on_chain[inst] = index
        net = net_of.get((inst, "QN"))
    lengths.append(len(flops))
    if not ended:
        check(False, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]", f"{len(flops)} flops traced")
check(lengths and max(lengths) - min(lengths) <= 1 and min(lengths) > 0,
      f"{chain_count} chains balanced within one flop", f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")
check(len(on_chain) == len(scan_flops), "every scan flop on a chain", f"{len(on_chain)} of {len(scan_flops)}")
check(not bad_lockups, "a lockup latch at each pclk to clk hand-over and none elsewhere",
      f"{latches} latches" + (", faults at " + ", ".join(bad_lockups[:4]) if bad_lockups else ""))
plain = [n for n, c in components.items() if re.match(r"^(DFF|SDFL|DHL)", c["master"])]
check(not plain, "no flop without scan", ", ".join(plain[:5]))

# Routing layers in the settings and in the wires
check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
      "signal routing layers M2 to M7 in the settings", f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
off_layers = sorted({layer for layer, _ in wires if layer not in {f"M{n}" for n in range(1, 8)}})
check(not off_layers, "signal wires on M1 to M7 only", " ".join(off_layers))
pin_layers = sorted({pin["layer"] for name, pin in pins.items() if pin["layer"] and name not in ("VDD", "VSS")} - {f"M{n}" for n in range(2, 8)})
check(not pin_layers, "signal pins on M2 to M7", " ".join(pin_layers))

print(f"check_floorplan: {checks - len(failures)} of {checks} checks passed")
if args.expect_fail:
    if failures:
        print(f"check_floorplan: the bad input fails, as it must ({len(failures)} checks)")
        sys.exit(0)
    print("check_floorplan: the bad input passed every check")
    sys.exit(1)
sys.exit(1 if failures else 0)
