#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_update_check.py
# Late kit release against the installed kit
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("update", help="folder of the written release")
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--set-rc", required=True, help="kit's setRC.tcl")
parser.add_argument("--read-kit", required=True)
parser.add_argument("--rules", required=True, help="kit's extraction rules")
parser.add_argument("--scale", nargs="+", required=True, help="capacitance scale, e.g. M1-M3=1.10")
parser.add_argument("--tolerance", type=float, default=0.001)
args = parser.parse_args()

problems = []


def fail(text):
    print(f"kit_update_check: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


update = Path(args.update)
scale = {}
for item in args.scale:
    match = re.fullmatch(r"M(\d+)(?:-M(\d+))?=([0-9.]+)", item)
    if not match:
        fail(f"cannot read scale '{item}'")
    for number in range(int(match.group(1)), int(match.group(2) or match.group(1)) + 1):
        scale[f"M{number}"] = float(match.group(3))

# ======================================================================
# Kit cells by Vt
# ======================================================================

# Every corner of each Vt, read apart from the libraries the update took
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
kit_cells = {}
for vt, suffix in VT_SUFFIX.items():
    paths = glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_*_{vt}_*.lib*"))
    if not paths:
        fail(f"no {vt} Liberty in {args.lib_dir}")
    for path in paths:
        for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", read_text(path), re.M):
            kit_cells[name] = vt

# Release list of AOI and OAI gates with a three-input group
THREE_GROUP = {
    "AOI31xp33", "AOI31xp67", "AOI311xp33", "AOI32xp33", "AOI321xp33", "AOI322xp5",
    "AOI33xp33", "AOI331xp33", "AOI332xp33", "AOI333xp33",
    "OAI31xp33", "OAI31xp67", "OAI311xp33", "OAI32xp33", "OAI321xp33", "OAI322xp33",
    "OAI33xp33", "OAI331xp33", "OAI332xp33", "OAI333xp33",
}

expected = {}
for name, vt in kit_cells.items():
    base = name[: -len(f"_ASAP7_75t_{VT_SUFFIX[vt]}")]
    if "xp33" in base:
        expected.setdefault(name, set()).add("third_drive")
    group = re.match(r"^(AOI|OAI)(\d+)x", base)
    if group and "3" in group.group(2):
        if base not in THREE_GROUP:
            problems.append(f"{name} has a three-input group but is not in the release list")
        expected.setdefault(name, set()).add("three_input_group")
    if base == "ICGx1":
        expected.setdefault(name, set()).add("smallest_icg")
for vt, suffix in VT_SUFFIX.items():
    for base in sorted(THREE_GROUP):
        if f"{base}_ASAP7_75t_{suffix}" not in kit_cells:
            problems.append(f"release names {base}, which the {vt} Liberty lacks")
    if f"ICGx1_ASAP7_75t_{suffix}" not in kit_cells:
        problems.append(f"no ICGx1 in the {vt} Liberty")

# ======================================================================
# Banned list
# ======================================================================

listed = read_text(update / "banned_cells.txt").split("\n")
if listed[-1] != "":
    problems.append("banned_cells.txt does not end in a newline")
listed = listed[:-1]
if listed != sorted(set(listed)):
    problems.append("banned_cells.txt is not sorted and unique")
for name in listed:
    if name not in kit_cells:
        problems.append(f"banned {name} is no LVT, RVT or SLVT cell of the kit")

given = {}
for count, line in enumerate(read_text(update / "banned_rules.txt").splitlines(), 1):
    fields = line.split()
    if len(fields) != 2:
        fail(f"banned_rules.txt line {count} not understood: {line}")
    given.setdefault(fields[0], set()).add(fields[1])
if set(given) != set(listed):
    problems.append(f"banned_rules.txt and banned_cells.txt differ on "
                    f"{' '.join(sorted(set(given) ^ set(listed))[:5])}")

for name in sorted(set(expected) | set(given)):
    if expected.get(name, set()) != given.get(name, set()):
        problems.append(f"{name} banned by {' '.join(sorted(given.get(name, []))) or 'nothing'}, "
                        f"expected {' '.join(sorted(expected.get(name, []))) or 'nothing'}")
for name in sorted(set(expected) - set(listed)):
    problems.append(f"{name} missing from banned_cells.txt")

print(f"kit_update_check: {'rule':<18} {'Vt':<5} {'listed':>7} {'kit':>5}")
for rule in ("third_drive", "three_input_group", "smallest_icg"):
    for vt in VT_SUFFIX:
        have = sum(1 for name, rules in given.items() if rule in rules and kit_cells.get(name) == vt)
        want = sum(1 for name, rules in expected.items() if rule in rules and kit_cells[name] == vt)
        print(f"kit_update_check: {rule:<18} {vt:<5} {have:>7} {want:>5}")
        if have != want:
            problems.append(f"{rule} {vt}: {have} listed against {want} in the kit")

# ======================================================================
# Layer RC
# ======================================================================

number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^set_layer_rc -layer (M\d+) -resistance ({number}) -capacitance ({number})$")


def layer_rc(text):
    values = {}
    for line in text.splitlines():
        match = LAYER_RC.match(line.strip())
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


WIRE_RC = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({number}) -capacitance ({number})$")
WIRE_LAYER = {"signal": "M1", "clock": "M4"}


def wire_rc(text):
    values = {}
    for line in text.splitlines():
        match = WIRE_RC.match(line.strip())
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def other_lines(text):
    return [line.strip() for line in text.splitlines()
            if line.strip() and not line.startswith("#") and not LAYER_RC.match(line.strip())
            and not WIRE_RC.match(line.strip())]


stock = layer_rc(read_text(args.set_rc))
stock.update({layer: value for layer, value in layer_rc(read_text(args.read_kit)).items()
              if layer in ("M8", "M9")})
written_text = read_text(update / "setRC.tcl")
written = layer_rc(written_text)
if other_lines(written_text) != other_lines(read_text(args.set_rc)):
    problems.append("setRC.tcl changes a via or wire line of the kit")


def ratio_line(label, before, after, factor):
    ratio = after / before
    line = f"{label:<28} {before:>11.5g} {after:>11.5g} {ratio:>7.4f} {factor:>5.2f}"
    if abs(ratio / factor - 1) > args.tolerance:
        problems.append(f"{label} capacitance ratio {ratio:.4f} against {factor:.2f}")
    return line


print(f"kit_update_check: {'setRC.tcl capacitance':<28} {'kit':>11} {'update':>11} {'ratio':>7} {'scale':>5}")
for layer in [f"M{number}" for number in range(1, 10)]:
    if layer not in stock or layer not in written:
        problems.append(f"setRC.tcl: no RC for {layer}")
        continue
    if written[layer][0] != stock[layer][0]:
        problems.append(f"setRC.tcl: {layer} resistance {written[layer][0]} against {stock[layer][0]}")
    print("kit_update_check: " + ratio_line(layer, stock[layer][1], written[layer][1], scale.get(layer, 1.0)))

stock_wire = wire_rc(read_text(args.set_rc))
written_wire = wire_rc(written_text)
for kind, layer in WIRE_LAYER.items():
    if kind not in stock_wire or kind not in written_wire:
        problems.append(f"setRC.tcl: no {kind} wire RC")
        continue
    if written_wire[kind][0] != stock_wire[kind][0]:
        problems.append(f"setRC.tcl: {kind} wire resistance {written_wire[kind][0]} against {stock_wire[kind][0]}")
    print("kit_update_check: " + ratio_line(f"{kind} wire", stock_wire[kind][1], written_wire[kind][1],
                                            scale.get(layer, 1.0)))

# ======================================================================
# Extraction rules
# ======================================================================

ROW = re.compile(rf"^{number}( {number}){{3}}$")
stock_lines = read_text(args.rules).splitlines()
written_lines = read_text(update / "rcx_patterns.rules").splitlines()
if len(stock_lines) != len(written_lines):
    fail(f"rcx_patterns.rules has {len(written_lines)} lines against {len(stock_lines)} in the kit")

# Row by row: spacings and resistance as in the kit, coupling and ground
# at the layer's scale; resistance tables hold no capacitance.
wires = {}
table = None
metal = 0
bad_rows = 0
for count, (before, after) in enumerate(zip(stock_lines, written_lines), 1):
    if not ROW.match(before.strip()):
        if before != after:
            fail(f"rcx_patterns.rules line {count} differs from the kit: {after}")
        header = re.match(r"^Metal (\d+) (.*)$", before.strip())
        if header:
            metal, table = int(header.group(1)), header.group(2)
        continue
    old = [float(value) for value in before.split()]
    new = [float(value) for value in after.split()] if ROW.match(after.strip()) else None
    factor = 1.0 if table.startswith("RESOVER") else scale.get(f"M{metal}", 1.0)
    good = new is not None and new[0] == old[0] and new[3] == old[3] and all(
        (new[column] == 0) if old[column] == 0 else abs(new[column] / (old[column] * factor) - 1) <= args.tolerance
        for column in (1, 2))
    if not good:
        bad_rows += 1
        if bad_rows <= 5:
            problems.append(f"rcx_patterns.rules line {count} ({f'Metal {metal} {table}'}): '{after}' "
                            f"against '{before}' at x{factor:.2f}")
    if table == "OVER 0" and metal not in wires:
        wires[metal] = (old, new)
if bad_rows > 5:
    problems.append(f"rcx_patterns.rules: {bad_rows - 5} more rows off their scale")

# One wire a layer: minimum width and spacing over the substrate, with a
# neighbour on each side (ground plus twice the coupling).
print(f"kit_update_check: {'rcx wire, min width/space':<28} {'kit':>11} {'update':>11} {'ratio':>7} {'scale':>5}")
for metal in range(1, 10):
    if metal not in wires or wires[metal][1] is None:
        problems.append(f"rcx_patterns.rules: no OVER 0 row for Metal {metal}")
        continue
    old, new = wires[metal]
    print("kit_update_check: " + ratio_line(f"M{metal} at {old[0]:g}", old[2] + 2 * old[1], new[2] + 2 * new[1],
                                            scale.get(f"M{metal}", 1.0)))

# ======================================================================
# Verdict
# ======================================================================

for problem in problems:
    print(f"kit_update_check: {problem}")
summary = (f"{len(listed)} banned cells, setRC.tcl and {len(written_lines)} rule lines "
           f"against the kit")
if problems:
    fail(f"{len(problems)} problems, {summary}")
print(f"kit_update_check: PASS {summary}")
