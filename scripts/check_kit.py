#!/usr/bin/env python3
"""Updated kit against the installed ASAP7 kit."""
import argparse
import gzip
import re
import sys
import time
from pathlib import Path

FACTOR = 1.12
TOLERANCE = 1e-9
SCALED_METALS = ("1", "2", "3", "4")
FAMILIES = ("INVBUF", "AO", "OA", "SIMPLE", "SEQ")
VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LINE = re.compile(r'cell[ \t]*\([ \t]*"?(\w+)"?[ \t]*\)[ \t]*\{[ \t]*\n')
QUOTED = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/', re.S)
NUMBER = re.compile(r"(?<![\w.])([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)(?![\w.])")

parser = argparse.ArgumentParser()
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--kit", required=True, type=Path)
parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
args = parser.parse_args()

failures = []
began = time.time()


def finish():
    print(f"check_kit: {len(failures)} findings in {time.time() - began:.1f} s")
    print("KIT CHECK FAIL" if failures else "KIT CHECK PASS")
    if args.expect_fail:
        if failures:
            print(f"check_kit: the bad kit fails, as it must ({len(failures)} findings)")
            sys.exit(0)
        print("check_kit: the bad kit passed, so the check is blind to it")
        sys.exit(1)
    sys.exit(1 if failures else 0)


def cannot_run(message):
    # A missing or unreadable input stops the check in either mode
    print(f"check_kit: CANNOT RUN {message}")
    print("KIT CHECK FAIL")
    sys.exit(2)


def fail(file_name, findings):
    for message in findings[:8]:
        print(f"check_kit: FAIL {file_name}: {message}")
    if len(findings) > 8:
        print(f"check_kit: FAIL {file_name}: {len(findings) - 8} more findings")
    failures.extend(f"{file_name}: {message}" for message in findings)


def read(path):
    try:
        data = path.read_bytes()
        return (gzip.decompress(data) if path.suffix == ".gz" else data).decode("latin-1")
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")


def installed_liberty(name):
    plain = args.platform / "lib" / "NLDM" / name
    return plain if plain.exists() else plain.with_name(name + ".gz")


# Liberty cells as chunks from one cell line to the next

def cell_chunks(text, file_name):
    headers = [found for found in CELL_LINE.finditer(text)
               if not text[text.rfind("\n", 0, found.start()) + 1:found.start()].strip(" \t")]
    closing = text.rstrip().rfind("\n") + 1
    if not headers or text[closing:].strip() != "}":
        cannot_run(f"{file_name}: no cells or no closing brace of the library")
    bounds = [header.start() for header in headers] + [closing]
    bounds[:-1] = [text.rfind("\n", 0, start) + 1 for start in bounds[:-1]]
    chunks = {}
    for index, header in enumerate(headers):
        chunk = text[bounds[index]:bounds[index + 1]]
        if chunk.count("{") != chunk.count("}"):
            cannot_run(f"{file_name}: cell {header.group(1)} is not closed before the next cell")
        chunks[header.group(1)] = chunk
    return text[:bounds[0]], chunks, text[closing:]


def bar(chunk):
    # The installed cell with a dont_use line under its header, indented one step below it
    header_end = chunk.index("\n") + 1
    indent = re.match(r"\s*", chunk).group()
    return chunk[:header_end] + f"{indent}  dont_use : true;\n" + chunk[header_end:]


def drive(name):
    found = re.search(r"x(\d*)(p\d+)?[A-Za-z]*_ASAP7_75t_(L|R|SL)$", name)
    if not found or not (found.group(1) or found.group(2)):
        return None
    return float((found.group(1) or "0") + "." + (found.group(2) or "p0")[1:])


def should_ban(name, chunk, vt):
    plain = QUOTED.sub(lambda found: found.group() if found.group().startswith('"') else "", chunk)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', plain, re.M))
    functions = [re.sub(r"[\s()]", "", body) for body in re.findall(r'\bfunction\s*:\s*"([^"]*)"', plain)]
    storage = re.search(r"^\s*(ff|ff_bank|latch|statetable)\s*\(", plain, re.M)
    if len(pins) == 2 and len(functions) == 1 and not storage:
        source = functions[0].lstrip("!").rstrip("'")
        if source in pins and functions[0] in (source, f"!{source}", f"{source}'"):
            strength = drive(name)
            if strength is None:
                cannot_run(f"no drive strength in {name}")
            return strength < 2
    if vt == "SLVT" and re.search(r"^\s*ff\s*\(", plain, re.M):
        return bool(re.search(r"^\s*test_cell\s*\(", plain, re.M) or pins & {"SE", "SI"})
    return False


# Numbers of a line, scaled where asked and equal elsewhere

def compare_line(installed, derived, scaled_columns, where):
    left = NUMBER.split(installed)
    right = NUMBER.split(derived)
    if len(left) != len(right) or left[0::2] != right[0::2]:
        return [f"{where}: text differs: '{installed.strip()}' against '{derived.strip()}'"], 0
    findings = []
    numbers = list(zip(left[1::2], right[1::2]))
    for column, (before, after) in enumerate(numbers):
        if column in scaled_columns:
            wanted = FACTOR * float(before)
            if abs(float(after) - wanted) > TOLERANCE * abs(wanted):
                findings.append(f"{where}: value {column + 1} is {after}, expected 1.12 x {before} = {wanted:.9g}")
        elif before != after:
            findings.append(f"{where}: value {column + 1} is {after}, installed {before}, must be equal")
    return findings, len([column for column in scaled_columns if column < len(numbers)])


# Banned list, derived again from the installed Liberty

config = read(args.platform / "config.mk")
dates = {}
for family in FAMILIES:
    for corner in CORNERS:
        found = set(re.findall(rf"asap7sc7p5t_{family}_PLACEHOLDERVT_{corner}_nldm_(\d+)\.lib", config))
        if len(found) != 1:
            cannot_run(f"config.mk gives {len(found)} dates for {family} {corner}")
        dates[(family, corner)] = found.pop()

listed = set(read(args.kit / "banned.txt").split())
expected = set()
for vt in VTS:
    for family in ("INVBUF", "SEQ"):
        name = f"asap7sc7p5t_{family}_{vt}_SS_nldm_{dates[(family, 'SS')]}.lib"
        _, chunks, _ = cell_chunks(read(installed_liberty(name)), name)
        expected |= {cell for cell, chunk in chunks.items() if should_ban(cell, chunk, vt)}
print(f"check_kit: {len(expected)} banned cells by the rule, {len(listed)} in banned.txt")
if listed != expected:
    fail("banned.txt", [f"{cell} is listed but not banned by the rule" for cell in sorted(listed - expected)]
         + [f"{cell} is banned by the rule but not listed" for cell in sorted(expected - listed)])

# Liberty files
for vt in VTS:
    for family in FAMILIES:
        for corner in CORNERS:
            name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{dates[(family, corner)]}.lib"
            prefix, chunks, suffix = cell_chunks(read(installed_liberty(name)), name)
            derived = read(args.kit / "lib" / name)
            findings = []
            barred = {cell: bar(chunk) for cell, chunk in chunks.items() if cell in expected}
            kept = [cell for cell in chunks if cell not in expected]
            _, derived_chunks, _ = cell_chunks(derived, name)
            findings += [f"cell {cell} is missing" for cell in chunks if cell not in derived_chunks]
            findings += [f"banned cell {cell} is not barred by a dont_use line under its header" for cell in barred
                         if cell in derived_chunks and derived_chunks[cell] != barred[cell]]
            findings += [f"cell {cell} differs from the installed one" for cell in kept
                         if cell in derived_chunks and derived_chunks[cell] != chunks[cell]]
            if list(derived_chunks) != list(chunks):
                findings.append("cells are added or reordered")
            if derived != prefix + "".join(barred.get(cell, chunks[cell]) for cell in chunks) + suffix:
                findings.append("text outside the barred lines differs from the installed file")
            if findings:
                fail(f"lib/{name}", findings)
            else:
                print(f"check_kit: lib/{name}: {len(kept)} cells identical, {len(barred)} banned cells barred")

# Cell LEFs
for vt, tag in VTS.items():
    name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
    installed = read(args.platform / "lef" / name)
    derived = read(args.kit / "lef" / name)
    macro = re.compile(r"^MACRO (\S+)\n.*?^END \1\n", re.M | re.S)
    blocks = {found.group(1): found.group() for found in macro.finditer(installed)}
    derived_blocks = {found.group(1): found.group() for found in macro.finditer(derived)}
    gone = sorted(cell for cell in blocks if cell in expected)
    findings = [f"banned macro {cell} is still present" for cell in gone if re.search(rf"\b{cell}\b", derived)]
    findings += [f"macro {cell} is missing or differs" for cell in blocks
                 if cell not in expected and derived_blocks.get(cell) != blocks[cell]]
    remainder = macro.sub(lambda found: "" if found.group(1) in expected else found.group(), installed)
    if derived != remainder:
        findings.append("text outside the removed macros differs from the installed file")
    if findings:
        fail(f"lef/{name}", findings)
    else:
        print(f"check_kit: lef/{name}: {len(blocks) - len(gone)} macros identical, {len(gone)} banned macros absent")

# Technology LEF, scaled only where M1 to M4 carry wire capacitance
installed = read(args.platform / "lef" / TECH_LEF).splitlines(keepends=True)
derived = read(args.kit / "lef" / TECH_LEF).splitlines(keepends=True)
findings = []
checked = 0
layer = None
if len(installed) != len(derived):
    findings.append(f"{len(derived)} lines, installed {len(installed)}")
for number, (before, after) in enumerate(zip(installed, derived), 1):
    opened = re.match(r"\s*LAYER\s+(\S+)", before)
    layer = opened.group(1) if opened else layer
    wire_cap = re.match(r"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\b", before)
    columns = {0} if wire_cap and layer in {f"M{metal}" for metal in SCALED_METALS} else set()
    line_findings, count = compare_line(before, after, columns, f"line {number}")
    findings += line_findings
    checked += count
if findings:
    fail(f"lef/{TECH_LEF}", findings)
else:
    print(f"check_kit: lef/{TECH_LEF}: {checked} scaled numbers, every other value equal")

# Layer RC of the estimates
installed = read(args.platform / "setRC.tcl").splitlines(keepends=True)
derived = read(args.kit / "setRC.tcl").splitlines(keepends=True)
findings = []
checked = 0
if len(installed) != len(derived):
    findings.append(f"{len(derived)} lines, installed {len(installed)}")
for number, (before, after) in enumerate(zip(installed, derived), 1):
    columns = set()
    layer_rc = re.match(r"\s*set_layer_rc\s+-layer\s+M([1-9])\s", before)
    if layer_rc and layer_rc.group(1) in SCALED_METALS and "-capacitance" in before:
        # The capacitance is the number after -capacitance, counted among the line's numbers
        head = before[:before.index("-capacitance")]
        columns = {len(NUMBER.findall(head))}
    line_findings, count = compare_line(before, after, columns, f"line {number}")
    findings += line_findings
    checked += count
if checked != len(SCALED_METALS) and not findings:
    findings.append(f"{checked} capacitance values of M1 to M4 found, expected {len(SCALED_METALS)}")
if findings:
    fail("setRC.tcl", findings)
else:
    print(f"check_kit: setRC.tcl: {checked} scaled numbers, every other value equal")

# Extraction rules: coupling and ground capacitance of Metal 1 to 4
installed = read(args.platform / "rcx_patterns.rules").splitlines(keepends=True)
derived = read(args.kit / "rcx_patterns.rules").splitlines(keepends=True)
findings = []
checked = 0
metal = kind = None
in_table = False
if len(installed) != len(derived):
    findings.append(f"{len(derived)} lines, installed {len(installed)}")
for number, (before, after) in enumerate(zip(installed, derived), 1):
    words = before.split()
    if words[:1] == ["Metal"]:
        metal, kind = words[1], words[2]
    elif words[:2] == ["DIST", "count"]:
        in_table = True
    elif words[:2] == ["END", "DIST"]:
        in_table = False
    columns = set()
    if in_table and words and words[0] != "DIST" and metal in SCALED_METALS and kind != "RESOVER":
        columns = {1, 2}
    line_findings, count = compare_line(before, after, columns, f"line {number}")
    findings += line_findings
    checked += count
if findings:
    fail("rcx_patterns.rules", findings)
else:
    print(f"check_kit: rcx_patterns.rules: {checked} scaled numbers, every other value equal")

finish()
