#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_update.py
# Late kit release written from the installed kit
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--set-rc", required=True, help="kit's setRC.tcl")
parser.add_argument("--read-kit", required=True, help="flow script holding the M8 and M9 RC")
parser.add_argument("--rules", required=True, help="kit's extraction rules")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--scale", nargs="+", required=True, help="capacitance scale, e.g. M1-M3=1.10")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    print(f"kit_update: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ======================================================================
# Capacitance scale by layer
# ======================================================================

scale = {}
for item in args.scale:
    match = re.fullmatch(r"M(\d+)(?:-M(\d+))?=([0-9.]+)", item)
    if not match:
        fail(f"cannot read scale '{item}'")
    first = int(match.group(1))
    last = int(match.group(2) or first)
    for number in range(first, last + 1):
        scale[f"M{number}"] = float(match.group(3))

SCALED_LAYERS = [f"M{number}" for number in range(1, 8)]
missing = [layer for layer in SCALED_LAYERS if layer not in scale]
if missing:
    fail(f"no scale for {' '.join(missing)}")

# ======================================================================
# Banned cells
# ======================================================================

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", re.M)
THREE_GROUP = re.compile(r"^(AOI|OAI)(\d+)x")

cells = {vt: set() for vt in VT_SUFFIX}
for path in args.liberty:
    match = re.search(r"_(LVT|RVT|SLVT)_", os.path.basename(path))
    if not match:
        fail(f"no LVT, RVT or SLVT in the name of {path}")
    vt = match.group(1)
    names = CELL.findall(read_text(path))
    if not names:
        fail(f"no cells in {path}")
    suffix = f"_ASAP7_75t_{VT_SUFFIX[vt]}"
    strangers = [name for name in names if not name.endswith(suffix)]
    if strangers:
        fail(f"{path} holds {strangers[0]}, not a {vt} cell")
    cells[vt].update(names)

RULES = ("third_drive", "three_input_group", "smallest_icg")
banned = {}
counts = {rule: {} for rule in RULES}
for vt, names in cells.items():
    if not names:
        fail(f"no {vt} library given")
    suffix = f"_ASAP7_75t_{VT_SUFFIX[vt]}"
    found = {rule: [] for rule in RULES}
    for name in names:
        base = name[: -len(suffix)]
        if "xp33" in base:
            found["third_drive"].append(name)
        match = THREE_GROUP.match(base)
        if match and "3" in match.group(2):
            found["three_input_group"].append(name)
        if base == "ICGx1":
            found["smallest_icg"].append(name)
    for rule, hits in found.items():
        if not hits:
            fail(f"rule {rule} finds no {vt} cell")
        counts[rule][vt] = len(hits)
        for name in hits:
            banned.setdefault(name, []).append(rule)

# ======================================================================
# Layer RC
# ======================================================================

number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^set_layer_rc -layer (M\d+) -resistance ({number}) -capacitance ({number})\s*$")
VIA_RC = re.compile(rf"^set_layer_rc -via V\d+ -resistance {number}\s*$")
WIRE_RC = re.compile(rf"^set_wire_rc -(signal|clock) -resistance ({number}) -capacitance ({number})\s*$")

# Layer-less estimates
# Clocks route on M4 to M7 and take that factor; the signal estimate spans
# every layer and takes the larger factor of M1 to M3, to stay pessimistic.
WIRE_LAYER = {"signal": "M1", "clock": "M4"}


def wire_line(kind, resistance, capacitance):
    capacitance = f"{float(capacitance) * scale[WIRE_LAYER[kind]]:.6E}"
    return f"set_wire_rc -{kind} -resistance {resistance} -capacitance {capacitance}"


def layer_line(layer, resistance, capacitance):
    factor = scale.get(layer, 1.0)
    if factor != 1.0:
        capacitance = f"{float(capacitance) * factor:.6E}"
    return f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {capacitance}"


set_rc = [
    "# ----------------------------------------------------------------------",
    "# setRC.tcl",
    "# Kit layer RC with the late capacitance update",
    "# ----------------------------------------------------------------------",
    "",
]
layers_seen = []
for count, line in enumerate(read_text(args.set_rc).splitlines(), 1):
    text = line.strip()
    match = LAYER_RC.match(text)
    if match:
        layers_seen.append(match.group(1))
        set_rc.append(layer_line(*match.groups()))
    elif WIRE_RC.match(text):
        set_rc.append(wire_line(*WIRE_RC.match(text).groups()))
    elif not text or text.startswith("#") or VIA_RC.match(text):
        set_rc.append(line.rstrip())
    else:
        fail(f"{args.set_rc} line {count} not understood: {text}")

missing = [layer for layer in SCALED_LAYERS if layer not in layers_seen]
if missing:
    fail(f"{args.set_rc} has no RC for {' '.join(missing)}")

# M8 and M9 as the flow sets them
upper = {}
for line in read_text(args.read_kit).splitlines():
    match = LAYER_RC.match(line.strip())
    if match and match.group(1) in ("M8", "M9"):
        upper[match.group(1)] = match.groups()
set_rc += ["", "# M8 and M9 as the flow sets them"]
for layer in ("M8", "M9"):
    if layer not in upper:
        fail(f"{args.read_kit} sets no RC for {layer}")
    set_rc.append(layer_line(*upper[layer]))

# ======================================================================
# Extraction rules
# ======================================================================

# Metal N of the rules is the Nth routing layer of the technology LEF
routing = []
current = None
for line in read_text(args.tech_lef).splitlines():
    fields = line.split()
    if fields[:1] == ["LAYER"] and len(fields) == 2:
        current = fields[1]
    elif fields[:2] == ["TYPE", "ROUTING"] and current and current not in routing:
        routing.append(current)
if not routing:
    fail(f"no routing layers in {args.tech_lef}")

HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|"
                    r"DensityRate [\d.\s]+|DensityModel \d+|END DensityModel \d+)$")
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
WIDTHS = re.compile(rf"^WIDTH Table (\d+) entries:((?:\s+{number})*)$")
TABLE = re.compile(r"^Metal (\d+) (RESOVER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+|OVER \d+ UNDER \d+)$")
DIST = re.compile(rf"^DIST count (\d+) width {number}$")
ROW = re.compile(rf"^{number}( {number}){{3}}$")

rules_out = []
tables = {}
metal = kind = None
rows_left = None
layer_count = None
for count, line in enumerate(read_text(args.rules).splitlines(), 1):
    text = line.strip()
    where = f"{args.rules} line {count}"
    if rows_left:
        if not ROW.match(text):
            fail(f"{where}: expected a row of four numbers, found '{text}'")
        rows_left -= 1
        # Resistance tables hold neighbour spacings and the resistance alone
        # (the last row of each has a spacing in its third column), so they
        # are copied as they stand. Every other table holds coupling in its
        # second column and ground in its third.
        fields = text.split()
        factor = scale.get(routing[metal - 1], 1.0)
        if kind != "RESOVER" and factor != 1.0:
            for column in (1, 2):
                value = float(fields[column])
                if value:
                    fields[column] = f"{value * factor:.6g}"
            line = " ".join(fields)
        rules_out.append(line)
        continue
    if rows_left == 0:
        if text != "END DIST":
            fail(f"{where}: expected END DIST, found '{text}'")
        rows_left = None
        rules_out.append(line)
        continue

    section = SECTION.match(text)
    table = TABLE.match(text)
    dist = DIST.match(text)
    if not text or HEADER.match(text) or WIDTHS.match(text):
        if text.startswith("LayerCount"):
            layer_count = int(text.split()[1])
            if layer_count != len(routing):
                fail(f"{where}: {layer_count} layers against {len(routing)} in {args.tech_lef}")
    elif section or table:
        metal = int((section or table).group(1))
        if layer_count is None or not 1 <= metal <= layer_count:
            fail(f"{where}: Metal {metal} outside the layer count")
        kind = (section or table).group(2).split()[0]
        if table:
            name = f"{routing[metal - 1]} {table.group(2)}"
            if name in tables:
                fail(f"{where}: table {name} given twice")
            tables[name] = 0
    elif dist:
        if not TABLE.match(rules_out[-1].strip()):
            fail(f"{where}: DIST without its table line")
        rows_left = int(dist.group(1))
        tables[name] = rows_left
    else:
        fail(f"{where}: not understood: {text}")
    rules_out.append(line)

if rows_left is not None:
    fail(f"{args.rules} ends inside a table")
for layer in SCALED_LAYERS:
    if not tables.get(f"{layer} OVER 0"):
        fail(f"{args.rules} has no OVER 0 table for {layer}")

# ======================================================================
# Outputs
# ======================================================================

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
outputs = {
    "banned_cells.txt": "".join(f"{name}\n" for name in sorted(banned)),
    "banned_rules.txt": "".join(f"{name} {rule}\n" for name in sorted(banned) for rule in banned[name]),
    "setRC.tcl": "\n".join(set_rc) + "\n",
    "rcx_patterns.rules": "\n".join(rules_out) + "\n",
}
for name, text in outputs.items():
    (out / f"{name}.new").write_text(text)
for name in outputs:
    (out / f"{name}.new").rename(out / name)

# ======================================================================
# Summary
# ======================================================================

vts = list(VT_SUFFIX)
print(f"kit_update: {'rule':<18}" + "".join(f"{vt:>6}" for vt in vts) + f"{'total':>7}")
for rule in RULES:
    row = [counts[rule][vt] for vt in vts]
    print(f"kit_update: {rule:<18}" + "".join(f"{value:>6}" for value in row) + f"{sum(row):>7}")
row = [sum(1 for name in banned if name.endswith(f"_ASAP7_75t_{VT_SUFFIX[vt]}")) for vt in vts]
print(f"kit_update: {'banned cells':<18}" + "".join(f"{value:>6}" for value in row) + f"{sum(row):>7}")

for layer in routing:
    rows = sum(rows for name, rows in tables.items() if name.split()[0] == layer and " RESOVER " not in name)
    print(f"kit_update: {layer:<4} capacitance x{scale.get(layer, 1.0):.2f}, {rows} rule rows")
print(f"kit_update: written {' '.join(str(out / name) for name in outputs)}")
