#!/usr/bin/env python3
"""Kit update views from the installed ASAP7 platform."""
import argparse
import gzip
import re
import shutil
import sys
import time
from decimal import Decimal
from pathlib import Path

FACTOR = Decimal("1.12")
SCALED_LAYERS = ("M1", "M2", "M3", "M4")
CORNERS = ("SS", "TT", "FF")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILIES = ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")
CELL_LEFS = {tag: f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS.values()}
TECH_LEF = "asap7_tech_1x_201209.lef"
DRIVE = re.compile(r"^[A-Za-z0-9]*?x(?P<whole>\d*)(?:p(?P<frac>\d+))?[A-Za-z]*_ASAP7_75t_(?:L|R|SL)$")
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"\\]*(?:\\.[^"\\]*)*"|[{};]', re.S)
SIMPLE_ATTRIBUTE = re.compile(r'(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*)')


class KitError(Exception):
    pass


def say(message):
    print(f"kit_update: {message}", flush=True)


def need(path):
    if not path.is_file():
        raise KitError(f"missing input {path}")
    return path


def read_bytes_text(path):
    data = need(path).read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    # Latin-1 maps every byte to one character, so slices write back byte for byte
    return data.decode("latin-1")


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(text.encode("latin-1"))


def scale_number(number):
    value = Decimal(number) * FACTOR
    if value == 0:
        return number
    if "e" not in number.lower():
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    power = len(digits) - 1 + exponent
    head = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    letter = "E" if "E" in number else "e"
    return f"{'-' if sign else ''}{head}{letter}{power:+03d}"


# Liberty groups

class Group:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []


def parse_liberty(text, path):
    root = Group("file", "", 0)
    stack = [root]
    skipped = 0
    statement = 0
    for token in LIBERTY_TOKEN.finditer(text):
        mark = text[token.start()]
        if mark in "\"/":
            continue

        # Count braces only below the pins, where nothing is read
        if skipped:
            skipped += {"{": 1, "}": -1}.get(mark, 0)
            statement = token.end()
            continue
        if mark == "{" and len(stack) > 3:
            skipped = 1
            statement = token.end()
            continue

        head = text[statement:token.start()]
        if "/*" in head:
            head = re.sub(r"/\*.*?\*/", " ", head, flags=re.S)
        header = None
        if mark == "{":
            header = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", head)
            if not header:
                raise KitError(f"{path.name}: unreadable group header near offset {token.start()}")

        # Keep simple attributes, some of which end at the line without a semicolon
        for simple in SIMPLE_ATTRIBUTE.finditer(head, 0, header.start() if header else len(head)):
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip().strip('"')

        if header:
            group = Group(header.group(1), header.group(2).strip().strip('"'), token.start())
            stack[-1].children.append(group)
            stack.append(group)
        elif mark == "}":
            if len(stack) == 1:
                raise KitError(f"{path.name}: unbalanced brace at offset {token.start()}")
            stack.pop().end = token.end()
        statement = token.end()
    if len(stack) != 1 or skipped:
        raise KitError(f"{path.name}: groups left open at the end")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise KitError(f"{path.name}: expected one library group, found {len(libraries)}")
    return libraries[0]


def line_span(text, group, path):
    # Take whole lines, so the derived file keeps every other byte as it was
    start = text.rfind("\n", 0, group.start) + 1
    header_line = text[start:group.start]
    if not re.fullmatch(r"\s*cell\s*\([^)]*\)\s*", header_line):
        raise KitError(f"{path.name}: cell {group.name} does not begin its own line")
    end = text.find("\n", group.end)
    end = len(text) if end < 0 else end + 1
    if text[group.end:end].strip():
        raise KitError(f"{path.name}: cell {group.name} does not end its line")
    return start, end


def drive_strength(name):
    found = DRIVE.match(name)
    if not found or not (found.group("whole") or found.group("frac")):
        return None
    return Decimal(f"{found.group('whole') or 0}.{found.group('frac') or 0}")


def ban_reason(cell, vt):
    pins = [child for child in cell.children if child.kind == "pin"]
    buses = [child for child in cell.children if child.kind in ("bus", "bundle")]
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]

    # Inverters and buffers by the function of their one output
    if not buses and len(pins) == 2 and len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"\s+", "", outputs[0].attributes.get("function", ""))
        source = inputs[0].name
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        kind = None
        if function == source:
            kind = "buffer"
        elif function in (f"!{source}", f"{source}'", f"!({source})"):
            kind = "inverter"
        if kind:
            drive = drive_strength(cell.name)
            if drive is None:
                raise KitError(f"no drive strength in the name {cell.name}")
            return f"{kind} x{drive.normalize()}" if drive < 2 else None

    # Scan flops of the SLVT library
    if vt == "SLVT" and any(child.kind in ("ff", "ff_bank") for child in cell.children):
        if any(child.kind == "test_cell" for child in cell.children):
            return "scan flop (test_cell)"
        if any(pin.name in ("SE", "SI") for pin in inputs):
            return "scan flop (SE/SI)"
    return None


# Library names from the platform configuration

def liberty_names(platform):
    config = read_bytes_text(platform / "config.mk")
    names = {}
    for variable in ("BC", "WC", "TC"):
        body = re.search(rf"^export\s+{variable}_NLDM_LIB_FILES_T\s*=((?:.*\\\n)*.*)$", config, re.M)
        if not body:
            raise KitError(f"config.mk has no {variable}_NLDM_LIB_FILES_T")
        for name in re.findall(r"\$\(LIB_DIR\)/(asap7sc7p5t_\w+?\.lib(?:\.gz)?)", body.group(1)):
            fields = re.fullmatch(r"asap7sc7p5t_([A-Z]+)_PLACEHOLDERVT_([A-Z]+)_nldm_(\d+)\.lib(\.gz)?", name)
            if not fields or fields.group(1) not in FAMILIES:
                raise KitError(f"config.mk names an unexpected library {name}")
            names[(fields.group(1), fields.group(2))] = name
    missing = [f"{family} {corner}" for family in FAMILIES for corner in CORNERS if (family, corner) not in names]
    if missing:
        raise KitError(f"config.mk gives no library for {', '.join(missing)}")
    return names


def routing_layers(tech_text):
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n(?:(?!^END).*\n)*?\s*TYPE\s+ROUTING\s*;", tech_text, re.M)
    if len(layers) < len(SCALED_LAYERS) or tuple(layers[:len(SCALED_LAYERS)]) != SCALED_LAYERS:
        raise KitError(f"the technology LEF's lowest routing layers are {layers[:4]}, not {SCALED_LAYERS}")
    return layers


# Derived views

def update_liberty(platform, out, copy_only):
    names = liberty_names(platform)
    banned = {}
    for vt in VT_TAGS:
        for family in FAMILIES:
            lists = {}
            for corner in CORNERS:
                source = platform / "lib" / "NLDM" / names[(family, corner)].replace("PLACEHOLDER", VT_TAGS[vt])
                text = read_bytes_text(source)
                library = parse_liberty(text, source)
                cells = [group for group in library.children if group.kind == "cell"]
                if not cells:
                    raise KitError(f"{source.name}: no cells")
                reasons = {cell.name: ban_reason(cell, vt) for cell in cells}
                removed = [cell for cell in cells if reasons[cell.name]]
                lists[corner] = {cell.name: reasons[cell.name] for cell in removed}

                # Write the file with the banned cells barred: a dont_use line under each one's header, so that
                # no tool picks them and the frozen netlist can still be read with its functions
                kept = text
                if not copy_only:
                    pieces = []
                    last = 0
                    for cell in removed:
                        start, end = line_span(text, cell, source)
                        header_end = text.index("\n", start) + 1
                        indent = re.match(r"\s*", text[start:header_end]).group()
                        pieces.append(text[last:header_end])
                        pieces.append(f"{indent}  dont_use : true;\n")
                        last = header_end
                    pieces.append(text[last:])
                    kept = "".join(pieces)
                target = out / "lib" / source.name.removesuffix(".gz")
                write_text(target, kept)
                say(f"lib/{target.name}: {len(cells)} cells, {0 if copy_only else len(removed)} barred")

            # Hold every corner to the same list
            if lists["SS"] != lists["TT"] or lists["SS"] != lists["FF"]:
                raise KitError(f"{family} {vt}: the corners ban different cells")
            banned.update({name: (family, vt, reason) for name, reason in lists["SS"].items()})
            for name, reason in sorted(lists["SS"].items()):
                say(f"banned {family:<6} {vt:<4} {name:<26} {reason}")

        # Refuse a Vt where a rule matched nothing
        kinds = [reason for family, cell_vt, reason in banned.values() if cell_vt == vt]
        if not any(reason.startswith(("inverter", "buffer")) for reason in kinds):
            raise KitError(f"{vt}: no inverter or buffer below x2 found")
        if vt == "SLVT" and not any(reason.startswith("scan flop") for reason in kinds):
            raise KitError("SLVT: no scan flop found")
    return banned


def update_cell_lefs(platform, out, banned, copy_only):
    for vt, tag in VT_TAGS.items():
        source = platform / "lef" / CELL_LEFS[tag]
        text = read_bytes_text(source)
        blocks = {found.group(1): found for found in
                  re.finditer(r"^MACRO\s+(\S+)[ \t]*\n.*?^END\s+\1[ \t]*(?:\n|\Z)", text, re.M | re.S)}
        targets = sorted(name for name, (_, cell_vt, _) in banned.items() if cell_vt == vt)
        absent = [name for name in targets if name not in blocks]
        if absent:
            raise KitError(f"{source.name}: no MACRO for {', '.join(absent)}")
        kept = text
        if not copy_only:
            spans = sorted(blocks[name].span() for name in targets)
            pieces = []
            last = 0
            for start, end in spans:
                pieces.append(text[last:start])
                last = end
            pieces.append(text[last:])
            kept = "".join(pieces)
        write_text(out / "lef" / source.name, kept)
        say(f"lef/{source.name}: {len(blocks)} macros, {0 if copy_only else len(targets)} removed")


def update_tech_lef(platform, out, copy_only):
    source = platform / "lef" / TECH_LEF
    text = read_bytes_text(source)
    routing_layers(text)
    count = 0

    def scale_layer(block):
        nonlocal count

        def scale_value(found):
            nonlocal count
            count += 1
            return found.group(1) + scale_number(found.group(2)) + found.group(3)
        return re.sub(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-+.0-9eE]+)(\s*;)",
                      scale_value, block.group(0), flags=re.M)

    layer_block = rf"^LAYER\s+({'|'.join(SCALED_LAYERS)})\s*\n.*?^END\s+\1\s*$"
    updated = re.sub(layer_block, scale_layer, text, flags=re.M | re.S)
    write_text(out / "lef" / source.name, text if copy_only else updated)
    if count:
        say(f"lef/{source.name}: {count} wire capacitance values of M1 to M4 scaled")
    else:
        say(f"lef/{source.name}: no wire capacitance on M1 to M4, copied unchanged")
    return 0 if copy_only else count


def update_set_rc(platform, out, copy_only):
    source = platform / "setRC.tcl"
    text = read_bytes_text(source)
    lines = text.splitlines(keepends=True)
    matched = {layer: 0 for layer in SCALED_LAYERS}
    for index, line in enumerate(lines):
        found = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*?-capacitance\s+)(\S+)(.*)", line, re.S)
        if not found or found.group(2) not in matched:
            continue
        matched[found.group(2)] += 1
        scaled = scale_number(found.group(3))
        if not copy_only:
            say(f"setRC.tcl: {found.group(2)} capacitance {found.group(3)} -> {scaled}")
        lines[index] = found.group(1) + scaled + found.group(4)
    wrong = [layer for layer, hits in matched.items() if hits != 1]
    if wrong:
        raise KitError(f"setRC.tcl: expected one set_layer_rc -capacitance line for each of {', '.join(wrong)}")
    write_text(out / "setRC.tcl", text if copy_only else "".join(lines))
    return 0 if copy_only else len(SCALED_LAYERS)


def update_rcx_rules(platform, out, copy_only):
    source = platform / "rcx_patterns.rules"
    text = read_bytes_text(source)
    tech = read_bytes_text(platform / "lef" / TECH_LEF)
    levels = {str(level + 1) for level, name in enumerate(routing_layers(tech)) if name in SCALED_LAYERS}
    lines = text.splitlines(keepends=True)
    metal = table = None
    inside = False
    rows = expected = 0
    scaled = zeros = 0
    tables = {level: 0 for level in levels}
    for index, line in enumerate(lines):
        words = line.split()
        where = f"rcx_patterns.rules line {index + 1}"
        if words[:1] == ["Metal"]:
            if len(words) < 3 or words[2] not in ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
                raise KitError(f"{where}: unknown table '{line.strip()}'")
            metal, table = words[1], words[2]
            continue
        if words[:2] == ["DIST", "count"]:
            inside, expected, rows = True, int(words[2]), 0
            if metal in levels and table != "RESOVER":
                tables[metal] += 1
            continue
        if words[:2] == ["END", "DIST"]:
            if rows != expected:
                raise KitError(f"{where}: {rows} rows, DIST count {expected}")
            inside = False
            continue
        if not inside:
            continue
        rows += 1
        if len(words) != 4 or not all(re.fullmatch(r"[-+.0-9eE]+", word) for word in words) or line[0].isspace():
            raise KitError(f"{where}: expected four numbers, read '{line.strip()}'")

        # Scale coupling and ground capacitance, columns 2 and 3, of M1 to M4 only
        if metal not in levels or table == "RESOVER":
            continue
        fields = re.split(r"(\s+)", line)
        for column in (2, 4):
            if Decimal(fields[column]) == 0:
                zeros += 1
            else:
                fields[column] = scale_number(fields[column])
                scaled += 1
        lines[index] = "".join(fields)
    empty = [level for level, count in tables.items() if not count]
    if empty:
        raise KitError(f"rcx_patterns.rules: no capacitance table for Metal {', '.join(sorted(empty))}")
    write_text(out / "rcx_patterns.rules", text if copy_only else "".join(lines))
    say(f"rcx_patterns.rules: {sum(tables.values())} tables of Metal 1 to 4, {scaled} capacitances "
        f"{'left as installed' if copy_only else 'scaled'}, {zeros} zero entries left at 0")
    return 0 if copy_only else scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--copy-only", action="store_true", help="copy the installed views unchanged")
    args = parser.parse_args()
    began = time.time()
    say(f"platform {args.platform}, output {args.out}{' (copy only)' if args.copy_only else ''}")

    # Clear earlier views of this script
    for folder in ("lib", "lef"):
        shutil.rmtree(args.out / folder, ignore_errors=True)
    (args.out / "banned.txt").unlink(missing_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)

    try:
        banned = update_liberty(args.platform, args.out, args.copy_only)
        update_cell_lefs(args.platform, args.out, banned, args.copy_only)
        tech_count = update_tech_lef(args.platform, args.out, args.copy_only)
        rc_count = update_set_rc(args.platform, args.out, args.copy_only)
        rcx_count = update_rcx_rules(args.platform, args.out, args.copy_only)
    except (KitError, OSError, ValueError) as error:
        say(f"ERROR {error}")
        sys.exit(1)

    # Write the list last, since make takes it as the target
    (args.out / "banned.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    say(f"banned.txt: {len(banned)} cells")
    say(f"scaled numbers: {TECH_LEF} {tech_count}, setRC.tcl {rc_count}, rcx_patterns.rules {rcx_count}")
    say(f"done in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
