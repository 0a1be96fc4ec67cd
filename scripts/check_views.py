#!/usr/bin/env python3
"""Hand-off views against their database."""
import argparse
import os
import re
import sys

# A model arc may be optimistic by at most 2 ps against the flat run, and pessimistic by at most 10 ps.
# The model is written by the same timer from the same parasitics and constraints, so at a table point it
# repeats the flat figure to the printed 0.01 ps. Clock-to-output arcs are read between load points, where the
# delay is not quite linear in load, and on the frozen databases no arc came out more than 0.5 ps optimistic.
# An optimistic arc hides a miss at the top, so it gets the tight bound. A pessimistic one only costs margin.
# The model times each input on its own, and where the APB address bits meet in the decoder it read setup and
# hold up to 7.8 ps tighter than the flat run. Both bounds stay well below the faults the check is for, such as
# a driving cell counted into every arc (about 25 ps) or the slow clock-to-output in the fast model (over 100 ps).
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--views", required=True, help="folder of one view set")
parser.add_argument("--def", dest="def_file", required=True, help="the database's DEF")
parser.add_argument("--rtl", required=True, help="RTL file of the top module")
parser.add_argument("--config", required=True, help="layout settings, read with the files they include")
parser.add_argument("--sdc", required=True, help="constraints of the flat timing run")
parser.add_argument("--layers", nargs="+", required=True, help="layers the abstract must block over the outline")
parser.add_argument("--corner", action="append", required=True, metavar="NAME=REPORT",
                    help="corner and the port report of its flat timing run")
parser.add_argument("--optimistic-ps", type=float, default=OPTIMISTIC_PS)
parser.add_argument("--pessimistic-ps", type=float, default=PESSIMISTIC_PS)
parser.add_argument("--expect-fail", action="store_true", help="pass only if some check fails")
args = parser.parse_args()

failures = []


def say(message):
    print(f"check_views: {message}", flush=True)


def check(ok, what, detail=""):
    print(("PASS " if ok else "FAIL ") + what + (f" ({detail})" if detail else ""), flush=True)
    if not ok:
        failures.append(what)


def finish():
    print("CHECK VIEWS FAIL" if failures else "CHECK VIEWS PASS")
    if args.expect_fail:
        if failures:
            say(f"the bad input fails, as it must ({len(failures)} items)")
            sys.exit(0)
        say("the bad input passed, so the check is blind to it")
        sys.exit(1)
    sys.exit(1 if failures else 0)


def nm(value):
    return round(float(value) * 1000)


# Abstract

def read_lef(path, top):
    macro = {"size": None, "pins": {}, "obs": {}}
    inside = pin = layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1] == top
            continue
        if not inside:
            continue
        if key == "SIZE":
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "shapes": []}
        elif key == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "OBS":
            in_obs, pin = True, None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            box = tuple(nm(value) for value in values)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, box))
        elif key == "POLYGON":
            raise ValueError(f"POLYGON in {path} is not read")
        elif key == "END":
            if len(words) == 1:
                in_obs = False
            elif words[1] == pin:
                pin = None
            elif words[1] == top:
                inside = False
    if macro["size"] is None:
        raise ValueError(f"no MACRO {top} with a SIZE in {path}")
    return macro


# Database

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    scale = 1000.0
    pins = {}
    text = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = tuple(round(value * 1000 / scale) for value in (min(xs), min(ys), max(xs), max(ys)))
            elif line.startswith("PINS"):
                text = []
            elif line.startswith("END PINS"):
                break
            elif text is not None:
                text.append(line)
    if die is None or text is None:
        raise ValueError(f"no DIEAREA or PINS in {path}")
    for statement in "".join(text).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "at": None}]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if ports[-1]["shapes"] or ports[-1]["at"]:
                    ports.append({"shapes": [], "at": None})
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                ports[-1]["shapes"].append((layer, [float(value) for value in words[index:index + 4]]))
                index += 3
            elif word == "POLYGON":
                raise ValueError(f"pin {name}: POLYGON in {path} is not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (float(words[index + 1]), float(words[index + 2]), words[index + 3])
                index += 3
            index += 1
        for port in ports:
            if port["at"] is None:
                raise ValueError(f"pin {name} is not placed")
            x0, y0, orient = port["at"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                corners = [ORIENT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = [x0 + x for x, _ in corners]
                ys = [y0 + y for _, y in corners]
                box = tuple(round(value * 1000 / scale) for value in (min(xs), min(ys), max(xs), max(ys)))
                pin["shapes"].append((layer, box))
        pins[name] = pin
    return die, pins


# Ports of the RTL and the netlist

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise ValueError("unbalanced parentheses")


def width(msb, lsb, name):
    try:
        return abs(int(msb) - int(lsb)) + 1
    except ValueError:
        raise ValueError(f"width of {name} is not a number: [{msb}:{lsb}]")


def read_rtl_ports(path, top):
    text = strip_comments(open(path).read())
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*", text)
    if not found:
        raise ValueError(f"no module {top} in {path}")
    at = found.end()
    if text[at] == "#":
        at = balanced(text, text.index("(", at)) + 1
    start = text.index("(", at)
    ports = {}
    direction = None
    for entry in text[start + 1:balanced(text, start)].split(","):
        declared = re.match(r"^\s*(input|output|inout)?\s*(?:wire|logic|reg|var)?\s*(?:signed\s*)?"
                            r"(?:\[\s*([^:\]]+?)\s*:\s*([^\]]+?)\s*\])?\s*(\w+)\s*$", entry)
        if not declared:
            raise ValueError(f"port declaration not read: '{entry.strip()}'")
        direction = declared.group(1) or direction
        bits = width(declared.group(2), declared.group(3), declared.group(4)) if declared.group(2) else 1
        ports[declared.group(4)] = (direction, bits)
    return ports


def read_netlist_ports(path, top):
    text = open(path).read()
    found = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width(msb, lsb, name) if msb else 1)
    return ports


# Timing model

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                 "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            stack.pop()
            index += 1
            continue
        mark = tokens[index + 1]
        if mark == ":":
            end = tokens.index(";", index + 2)
            stack[-1]["attrs"][name] = " ".join(unquote(token) for token in tokens[index + 2:end])
            index = end + 1
        elif mark == "(":
            end = tokens.index(")", index + 2)
            values = [unquote(token) for token in tokens[index + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"name": name, "args": values, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attrs"].setdefault(name, values)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: '{mark}' after '{name}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unclosed group")
    return root


def numbers(values):
    return [[float(value) for value in row.split(",") if value.strip()] for row in values]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["args"][0], {}) if group["args"] else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = [numbers(group["attrs"].get(key) or template.get(key) or ["0"])[0] for key in ("index_1", "index_2")]
        self.values = numbers(group["attrs"]["values"])

    def at(self, **point):
        # Interpolate between the table points, and extrapolate from the last two at either end
        def position(axis, value):
            index = self.index[axis]
            if len(index) == 1:
                return 0, 0.0
            segment = max(0, min(len(index) - 2, sum(1 for point in index[1:-1] if point <= value)))
            return segment, (value - index[segment]) / (index[segment + 1] - index[segment])

        rows = self.values
        row, row_part = position(0, point[self.variables[0]]) if self.variables[0] else (0, 0.0)
        if len(rows[0]) == 1 or not self.variables[1]:
            line = [values[0] for values in rows] if len(rows) > 1 else rows[0]
            if len(line) == 1:
                return line[0]
            return line[row] + row_part * (line[row + 1] - line[row])
        column, column_part = position(1, point[self.variables[1]])

        def along(values):
            return values[column] + column_part * (values[column + 1] - values[column])
        low = along(rows[row])
        return low if len(rows) == 1 else low + row_part * (along(rows[row + 1]) - low)


def model_arcs(path, top):
    root = read_liberty(path)
    library = next((group for group in root["groups"] if group["name"] == "library"), None)
    if library is None:
        raise ValueError(f"no library in {path}")
    unit = library["attrs"].get("time_unit", "1ns")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"time unit {unit} is not read")
    templates = {group["args"][0]: {**group["attrs"]} for group in library["groups"] if group["name"] == "lu_table_template"}
    cell = next((group for group in library["groups"] if group["name"] == "cell" and group["args"][:1] == [top]), None)
    if cell is None:
        raise ValueError(f"no cell {top} in {path}")
    pins = {}
    groups = [group for group in cell["groups"] if group["name"] == "pin"]
    for bus in (group for group in cell["groups"] if group["name"] == "bus"):
        groups.extend(group for group in bus["groups"] if group["name"] == "pin")
    for pin in groups:
        arcs = []
        for timing in (group for group in pin["groups"] if group["name"] == "timing"):
            tables = {group["name"]: Table(group, templates) for group in timing["groups"]}
            arcs.append({"type": timing["attrs"].get("timing_type", "combinational"),
                         "related": timing["attrs"].get("related_pin", ""),
                         "early": "sdf_cond" in timing["attrs"], "tables": tables})
        own = {side: float(pin["attrs"].get(f"{side}_capacitance", pin["attrs"].get("capacitance", "0")))
               for side in ("rise", "fall")}
        pins[pin["args"][0]] = {"direction": pin["attrs"].get("direction"), "arcs": arcs, "capacitance": own}
    return scale, pins


# Flat timing run and its constraints

def read_flat(path):
    clocks, inputs, outputs, unmodelled = {}, {}, {}, {}

    def value(word):
        return None if word.startswith("---") else float(word)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            clocks[words[1]] = {"source": words[2], "period": float(words[3]),
                                "slew": (float(words[4]), float(words[5]))}
        elif words[0] == "unmodelled":
            unmodelled[words[1]] = (int(words[2]), words[3])
        elif words[0] in ("input", "output"):
            table = inputs if words[0] == "input" else outputs
            entries = table.setdefault(words[1], [])
            if words[2] != "-":
                entries.append([words[2]] + [value(word) for word in words[3:]])
        else:
            raise ValueError(f"{path}: line not read: {line.strip()}")
    if not clocks or not inputs or not outputs:
        raise ValueError(f"{path} holds no clocks, inputs or outputs")
    return clocks, inputs, outputs, unmodelled


def read_sdc(path):
    uncertainty, derate, excepted, crossings = {}, {}, {}, set()
    for line in open(path):
        line = line.split("#")[0].strip()
        if line.startswith("set_clock_uncertainty"):
            found = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[all_clocks\]$", line)
            if not found:
                raise ValueError(f"uncertainty not read: {line}")
            uncertainty[found.group(1)] = float(found.group(2))
        elif line.startswith("set_timing_derate"):
            found = re.match(r"set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay$", line)
            if found:
                derate[(found.group(1), found.group(3))] = float(found.group(2))
        elif line.startswith(("set_max_delay", "set_false_path")):
            found = re.search(r"-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
            clocks = re.search(r"-from\s+\[get_clocks\s+(\S+)\]\s+-to\s+\[get_clocks\s+(\S+)\]", line)
            if clocks:
                crossings.add((clocks.group(1), clocks.group(2)))
            if found:
                kinds = {"setup"} if line.startswith("set_max_delay") else \
                    {"hold"} if "-hold" in line else {"setup"} if "-setup" in line else {"setup", "hold"}
                for name in found.group(1).split():
                    excepted.setdefault(name, set()).update(kinds)
    if set(uncertainty) != {"setup", "hold"}:
        raise ValueError(f"no setup and hold uncertainty in {path}")
    for side in ("early", "late"):
        if (side, "cell") not in derate:
            raise ValueError(f"no {side} cell derate in {path}")
        if derate.get((side, "net"), derate[(side, "cell")]) != derate[(side, "cell")]:
            raise ValueError(f"{side} net and cell derates differ in {path}, so a model arc can't stand for a path")
    return uncertainty, {side: derate[(side, "cell")] for side in ("early", "late")}, excepted, crossings


def compare_corner(corner, lib_path, report_path, signal_pins, constraints):
    scale, pins = model_arcs(lib_path, args.top)
    clocks, inputs, outputs, unmodelled = read_flat(report_path)
    uncertainty, derate, excepted, crossings = constraints
    say(f"{corner}: {len(pins)} model pins, flat run times {len(inputs)} inputs and {len(outputs)} outputs")

    # A cell without a timing model breaks every path through it, in the model and the flat run alike
    logic = {master: count for master, (count, kind) in unmodelled.items() if kind not in PHYSICAL_ONLY}
    spacers = sum(count for count, kind in unmodelled.values() if kind in PHYSICAL_ONLY)
    check(not logic, f"liberty {corner} cells", f"every logic cell has a timing model ({spacers} filler, decap and "
          f"tap cells need none)" if not logic else
          f"{sum(logic.values())} cells of {len(logic)} masters have none, such as {', '.join(sorted(logic)[:3])}")

    missing = sorted(set(signal_pins) - set(pins))
    extra = sorted(set(pins) - set(signal_pins))
    check(not missing and not extra, f"liberty {corner} pins", f"{len(pins)} pins equal the DEF's signal pins" if not
          (missing or extra) else f"missing {missing[:3]}, extra {extra[:3]}")

    source_clock = {clock["source"]: name for name, clock in clocks.items()}
    misses, skipped = [], []
    compared = 0
    worst = (0.0, "")

    def arcs_of(pin, kind):
        return [arc for arc in pins.get(pin, {}).get("arcs", []) if arc["type"] == kind]

    def compare(port, what, model, flat, safe_sign):
        # A positive gap is on the safe side: a later constraint or output, or an earlier early output
        nonlocal compared, worst
        compared += 1
        gap = safe_sign * (model - flat)
        if abs(gap) > abs(worst[0]):
            worst = (gap, f"{port} {what}")
        if gap < -args.optimistic_ps or gap > args.pessimistic_ps:
            misses.append(f"{port} {what}: model {model:.2f} ps, flat {flat:.2f} ps")

    # Setup and hold at the inputs: the model leaves the clock uncertainty to the top.
    # An input launched on one clock and taken by a register of the other is under the crossing's bound in the
    # flat run, which the model can't hold, so such a pair is left out.
    for port, entries in sorted(inputs.items()):
        timed = {entry[0]: entry for entry in entries}
        for kind, side in (("setup_rising", "setup"), ("hold_rising", "hold")):
            arcs = arcs_of(port, kind)
            modelled = {source_clock.get(arc["related"], arc["related"]): arc for arc in arcs}
            for clock in sorted(set(modelled) | set(timed)):
                arc = modelled.get(clock)
                entry = timed.get(clock)
                flat = None
                if entry:
                    _, slew_rise, slew_fall, min_rise, max_rise, min_fall, max_fall = entry
                    flat = (max_rise, max_fall) if side == "setup" else (min_rise, min_fall)
                    if None in flat:
                        flat = None
                if side in excepted.get(port, set()):
                    skipped.append(f"{port} {side}, an exception from the port")
                    continue
                if arc is None and flat is None:
                    continue
                if arc is None and any((clock, other) in crossings for other in modelled):
                    skipped.append(f"{port} {side}, launched on {clock} and taken on {', '.join(sorted(modelled))}")
                    continue
                if flat is None and any((other, clock) in crossings for other in timed):
                    skipped.append(f"{port} {side}, taken on {clock} and launched on {', '.join(sorted(timed))}")
                    continue
                if arc is None or flat is None:
                    misses.append(f"{port} {side} on {clock}: " + ("no model arc" if arc is None else "model arc, but the flat run times none"))
                    continue
                clock_slew = clocks[clock]["slew"][0]
                for transition, table, data_slew, required in (("rise", "rise_constraint", slew_rise, flat[0]),
                                                               ("fall", "fall_constraint", slew_fall, flat[1])):
                    model = scale * arc["tables"][table].at(related_pin_transition=clock_slew,
                                                            constrained_pin_transition=data_slew)
                    if side == "setup":
                        expected = clocks[clock]["period"] - required - uncertainty["setup"]
                    else:
                        expected = required - uncertainty["hold"]
                    compare(port, f"{side} {transition} on {clock}", model, expected, 1)

    # Clock to output: the model leaves the derates to the top, which applies them to the block's arcs as to any cell.
    # The model gives the wire inside the block as the output pin's capacitance, so the tables count it in the load.
    for port, entries in sorted(outputs.items()):
        timed = {entry[0]: entry for entry in entries}
        arcs = arcs_of(port, "rising_edge")
        related = {source_clock.get(arc["related"], arc["related"]) for arc in arcs}
        for clock in sorted(related | set(timed)):
            chosen = [arc for arc in arcs if source_clock.get(arc["related"]) == clock]
            entry = timed.get(clock)
            if not chosen or not entry:
                misses.append(f"{port} clock to output on {clock}: " + ("no model arc" if not chosen else "model arc, but the flat run times none"))
                continue
            _, load, min_rise, max_rise, min_fall, max_fall = entry
            late = next((arc for arc in chosen if not arc["early"]), None)
            early = next((arc for arc in chosen if arc["early"]), late)
            if late is None:
                misses.append(f"{port} clock to output on {clock}: no late arc")
                continue
            clock_slew = clocks[clock]["slew"][0]
            for side, arc, factor, rise, fall, sign in (("late", late, derate["late"], max_rise, max_fall, 1),
                                                        ("early", early, derate["early"], min_rise, min_fall, -1)):
                for transition, table, flat in (("rise", "cell_rise", rise), ("fall", "cell_fall", fall)):
                    if flat is None:
                        misses.append(f"{port} {side} {transition} on {clock}: the flat run has no arrival")
                        continue
                    total = load + pins[port]["capacitance"][transition]
                    model = scale * factor * arc["tables"][table].at(input_net_transition=clock_slew,
                                                                     total_output_net_capacitance=total)
                    compare(port, f"{side} {transition} on {clock}", model, flat, sign)

    # Arcs that are no port timing of a register
    others = {}
    for pin in pins.values():
        for arc in pin["arcs"]:
            if arc["type"] not in ("setup_rising", "hold_rising", "rising_edge"):
                others[arc["type"]] = others.get(arc["type"], 0) + 1
    if others:
        say(f"{corner}: not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())))
    for skip in skipped:
        say(f"{corner}: not compared: {skip}")
    for miss in misses[:10]:
        say(f"{corner}: {miss}")
    bounds = f"{args.optimistic_ps:g} ps optimistic and {args.pessimistic_ps:g} ps pessimistic"
    check(compared > 0 and not misses, f"liberty {corner} port arcs",
          f"{compared} arcs within {bounds} of the flat run, worst {worst[0]:+.2f} ps at {worst[1]}"
          if compared and not misses else f"{len(misses)} of {compared} arcs beyond {bounds}, or missing")


# Read the outline, later settings winning
def read_settings(path, settings):
    for line in open(path):
        included = re.match(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        if re.match(r"^\s*-?include\b", line):
            raise ValueError(f"cannot follow '{line.strip()}' in {path}")
        found = re.match(r"^\s*(?:export\s+)?(OUTLINE|NOTCH_[XY]|DIE_WIDTH|DIE_HEIGHT)\s*[:?]?=\s*(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


try:
    settings = read_settings(args.config, {})
except (OSError, ValueError) as error:
    check(False, "outline settings", str(error))
    finish()
outline = settings.get("OUTLINE", "L")
if outline not in ("L", "rectangle"):
    check(False, "outline settings", f"no check for OUTLINE = {outline}")
    finish()
corner_names = ("NOTCH_X", "NOTCH_Y") if outline == "L" else ("DIE_WIDTH", "DIE_HEIGHT")
if not set(corner_names) <= set(settings):
    check(False, "notch corner" if outline == "L" else "rectangle size",
          f"no {' and '.join(corner_names)} in {args.config} or the files it includes")
    finish()
settings.update({name: nm(settings[name]) for name in corner_names})

lef_path = os.path.join(args.views, f"{args.top}.lef")
say(f"reading {args.def_file}")
try:
    die, def_pins = read_def(args.def_file)
except (OSError, ValueError, IndexError, KeyError) as error:
    check(False, "database DEF", str(error))
    finish()
signal_pins = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}

# Compare the abstract's pins and outline with the database
say(f"reading {lef_path}")
try:
    lef = read_lef(lef_path, args.top)
except (OSError, ValueError, IndexError) as error:
    check(False, "abstract", str(error))
    lef = None
if lef:
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    moved = [name for name in sorted(set(def_pins) & set(lef["pins"]))
             if sorted(def_pins[name]["shapes"]) != sorted(lef["pins"][name]["shapes"])
             or def_pins[name]["direction"] != lef["pins"][name]["direction"]]
    def shapes(pin):
        return ", ".join(f"{layer} ({' '.join(f'{value / 1000:g}' for value in box)})" for layer, box in sorted(pin["shapes"])[:2])
    for name in moved[:5]:
        say(f"pin {name}: LEF {shapes(lef['pins'][name])}, DEF {shapes(def_pins[name])}")
    check(not missing and not extra and not moved, "lef pins",
          f"{len(def_pins)} pins equal the DEF's by name, direction, layer and shape" if not (missing or extra or moved)
          else f"missing {missing[:3]}, extra {extra[:3]}, differing {moved[:3]}")

    die_size = (die[2] - die[0], die[3] - die[1])
    check(lef["size"] == die_size, "lef size",
          f"SIZE {lef['size'][0] / 1000:g} by {lef['size'][1] / 1000:g} um, DEF die area "
          f"{die_size[0] / 1000:g} by {die_size[1] / 1000:g} um")

    def overlap(first, second):
        return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))

    def area(boxes):
        boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
        edges = sorted({x for box in boxes for x in (box[0], box[2])})
        total = 0
        for left, right in zip(edges, edges[1:]):
            spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
            covered, top = 0, None
            for low, high in spans:
                if top is None or low > top:
                    covered += high - low
                    top = high
                elif high > top:
                    covered += high - top
                    top = high
            total += covered * (right - left)
        return total

    unblocked = [layer for layer in args.layers if layer not in lef["obs"]]

    # Each blocked layer must cover the L exactly: nothing in the notch, nothing of the L left open
    if outline == "L":
        notch = (settings["NOTCH_X"], settings["NOTCH_Y"], die_size[0], die_size[1])
        leg = [(0, 0, die_size[0], notch[1]), (0, notch[1], notch[0], die_size[1])]
        leg_area = area(leg)
        into_notch = []
        open_layers = []
        for layer, boxes in lef["obs"].items():
            if any(area([overlap(box, notch)]) for box in boxes):
                into_notch.append(layer)
            if area([overlap(box, part) for box in boxes for part in leg]) != leg_area:
                open_layers.append(layer)
        check(not into_notch and not open_layers and not unblocked, "lef notch",
              f"{len(lef['obs'])} layers blocked over the L, none enters the notch above "
              f"({notch[0] / 1000:g}, {notch[1] / 1000:g})" if not (into_notch or open_layers or unblocked)
              else f"into the notch on {into_notch[:4]}, L not covered on {open_layers[:4]}, not blocked {unblocked[:4]}")

    # Each blocked layer must cover the whole rectangle, and SIZE must be the rectangle of the settings
    else:
        rectangle = (0, 0, settings["DIE_WIDTH"], settings["DIE_HEIGHT"])
        check(lef["size"] == rectangle[2:], "lef rectangle size",
              f"SIZE {lef['size'][0] / 1000:g} by {lef['size'][1] / 1000:g} um, settings "
              f"{rectangle[2] / 1000:g} by {rectangle[3] / 1000:g} um")
        rectangle_area = area([rectangle])
        open_layers = [layer for layer, boxes in lef["obs"].items()
                       if area([overlap(box, rectangle) for box in boxes]) != rectangle_area]
        check(not open_layers and not unblocked, "lef rectangle",
              f"{len(lef['obs'])} layers blocked over the whole {rectangle[2] / 1000:g} by {rectangle[3] / 1000:g} um "
              f"rectangle" if not (open_layers or unblocked)
              else f"rectangle not covered on {open_layers[:4]}, not blocked {unblocked[:4]}")

# Compare the netlist's ports with the RTL's
netlist_path = os.path.join(args.views, f"{args.top}.v")
say(f"reading {netlist_path} and {args.rtl}")
try:
    rtl_ports = read_rtl_ports(args.rtl, args.top)
    netlist_ports = read_netlist_ports(netlist_path, args.top)
    differing = sorted(name for name in set(rtl_ports) | set(netlist_ports) if rtl_ports.get(name) != netlist_ports.get(name))
    for name in differing[:5]:
        say(f"port {name}: RTL {rtl_ports.get(name)}, netlist {netlist_ports.get(name)}")
    check(rtl_ports and not differing, "netlist ports",
          f"{len(rtl_ports)} ports equal the RTL's by name, direction and width" if not differing
          else f"{len(differing)} differ, first {differing[:3]}")
except (OSError, ValueError) as error:
    check(False, "netlist ports", str(error))

# Compare each corner's model with a flat timing run of the database
try:
    constraints = read_sdc(args.sdc)
    say(f"flat run constraints: uncertainty {constraints[0]}, derates {constraints[1]}")
except (OSError, ValueError) as error:
    check(False, "flat run constraints", str(error))
    finish()
for item in args.corner:
    corner, _, report = item.partition("=")
    lib_path = os.path.join(args.views, f"{args.top}_{corner}.lib")
    say(f"reading {lib_path} and {report}")
    try:
        compare_corner(corner, lib_path, report, signal_pins, constraints)
    except (OSError, ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        check(False, f"liberty {corner}", f"{type(error).__name__}: {error}")
finish()
