#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_check.py
# Spare cells tied, open and spread by region
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "spare_"
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FAMILY = re.compile(r"^([A-Z0-9]+)x")

# Signal pins of the spare families: inputs, then outputs
PINS = {
    "INV": (("A",), ("Y",)),
    "BUF": (("A",), ("Y",)),
    "NAND2": (("A", "B"), ("Y",)),
    "NOR2": (("A", "B"), ("Y",)),
    "AND2": (("A", "B"), ("Y",)),
    "OR2": (("A", "B"), ("Y",)),
    "XOR2": (("A", "B"), ("Y",)),
    "XNOR2": (("A", "B"), ("Y",)),
    "AOI22": (("A1", "A2", "B1", "B2"), ("Y",)),
    "AO22": (("A1", "A2", "B1", "B2"), ("Y",)),
    "OAI22": (("A1", "A2", "B1", "B2"), ("Y",)),
    "OA22": (("A1", "A2", "B1", "B2"), ("Y",)),
    "SDFH": (("CLK", "D", "SE", "SI"), ("QN",)),
    "SDFL": (("CLK", "D", "SE", "SI"), ("QN",)),
    "TIEHI": ((), ("H",)),
    "TIELO": ((), ("L",)),
}
TIE_LEVEL = {"TIEHI": "1", "TIELO": "0"}
FLOPS = ("SDFH", "SDFL")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--grid", default="6x3", help="bins as COLUMNSxROWS")
parser.add_argument("--focus", default="u_flip_tracker* u_issue* u_bias_cache*")
parser.add_argument("--focus-weight", type=int, default=4)
parser.add_argument("--flop-min", type=int, default=0, help="spare flops at least in every bin with registers")
parser.add_argument("--corner-bins", default="", help="bins named rRcC that hold at least --corner-flops")
parser.add_argument("--corner-flops", type=int, default=0)
parser.add_argument("--used", help="mapped patch of a metal-only ECO: the spares that it connects are in use")
args = parser.parse_args()


def fail(text):
    print(f"spare_check: FAIL {text}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    return Path(path).read_text()


grid = re.fullmatch(r"([1-9]\d*)x([1-9]\d*)", args.grid)
if not grid:
    fail(f"grid '{args.grid}' is not COLUMNSxROWS")
columns, rows = int(grid.group(1)), int(grid.group(2))
focus = args.focus.split()


def family_of(master):
    match = FAMILY.match(master)
    return match.group(1) if match else None


# ======================================================================
# DEF: rows and components
# ======================================================================

ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
def_lines = read(args.def_file).splitlines()

row_boxes = []
for line in def_lines:
    if line.startswith("ROW "):
        match = ROW.match(line.strip())
        if not match:
            fail(f"unparsed row in {args.def_file}: {line.strip()[:80]}")
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        row_boxes.append((x, y, x + max(count_x, 1) * step_x, y + max(count_y - 1, 0) * step_y))
if not row_boxes:
    fail(f"no rows in {args.def_file}")

# Rows abut, so the row height is the least step between row origins
heights = sorted({box[1] for box in row_boxes})
steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
if not steps:
    fail(f"{args.def_file} has a single row height, the row height is unknown")
row_height = min(steps)
core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
        max(b[2] for b in row_boxes), max(b[3] for b in row_boxes) + row_height)

try:
    start = next(i for i, line in enumerate(def_lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(def_lines) if line.startswith("END COMPONENTS"))
except StopIteration:
    fail(f"no COMPONENTS section in {args.def_file}")
declared = int(def_lines[start].split()[1])

# name: master, placement point or None
components = {}
for record in " ".join(def_lines[start + 1:end]).split(";"):
    words = record.split()
    if not words:
        continue
    if words[0] != "-" or len(words) < 3:
        fail(f"unparsed component in {args.def_file}: {record.strip()[:80]}")
    point = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                point = (int(words[index + 2]), int(words[index + 3]))
            except (IndexError, ValueError):
                fail(f"unparsed placement in {args.def_file}: {record.strip()[:80]}")
    components[words[1]] = (words[2], point)
if len(components) != declared:
    fail(f"{args.def_file} declares {declared} components and holds {len(components)}")


def bin_of(point):
    x0, y0, x1, y1 = core
    column = min(columns - 1, max(0, (point[0] - x0) * columns // (x1 - x0)))
    row = min(rows - 1, max(0, (point[1] - y0) * rows // (y1 - y0)))
    return row * columns + column


def bin_name(index):
    return f"r{index // columns}c{index % columns}"


# ======================================================================
# Netlist
# ======================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:=])
""", re.VERBOSE)

text = read(args.netlist)
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)

tokens = []
position = 0
while position < len(text):
    match = TOKEN.match(text, position)
    if not match:
        line = text.count("\n", 0, position) + 1
        fail(f"unparsed text at {args.netlist} line {line}: {text[position:position + 40].splitlines()[0].strip()}")
    position = match.end()
    kind = match.lastgroup
    if kind == "space":
        continue
    value = match.group()
    if kind == "escaped":
        kind, value = "name", value[1:]
    tokens.append((kind, value))

# Statements end at ';', and endmodule stands alone
statements = []
current = []
for token in tokens:
    if token == ("name", "endmodule") and not current:
        statements.append([token])
        continue
    current.append(token)
    if token == ("mark", ";"):
        statements.append(current)
        current = []
if current:
    fail(f"{args.netlist} ends inside a statement: {' '.join(v for _, v in current[:12])}")


class Unparsed(Exception):
    pass


def expect(statement, index, value):
    if index >= len(statement) or statement[index][1] != value:
        raise Unparsed
    return index + 1


vectors = {}


def expression(statement, index):
    """Net bits of an expression and the index after it; constants give 'constant 0' or 'constant 1'."""
    kind, value = statement[index]
    if value == "{":
        bits = []
        index += 1
        while True:
            part, index = expression(statement, index)
            bits += part
            if statement[index][1] == ",":
                index += 1
            elif statement[index][1] == "}":
                return bits, index + 1
            else:
                raise Unparsed
    if kind == "constant":
        digits = value.split("'")[1][1:].replace("_", "")
        return [f"constant {digit}" for digit in digits], index + 1
    if kind != "name":
        raise Unparsed
    index += 1
    if index < len(statement) and statement[index][1] == "[":
        high = int(statement[index + 1][1])
        if statement[index + 2][1] == ":":
            low = int(statement[index + 3][1])
            index = expect(statement, index + 4, "]")
        else:
            low = high
            index = expect(statement, index + 2, "]")
        step = 1 if high >= low else -1
        return [f"{value}[{bit}]" for bit in range(high, low - step, -step)], index
    if value in vectors:
        high, low = vectors[value]
        step = 1 if high >= low else -1
        return [f"{value}[{bit}]" for bit in range(high, low - step, -step)], index
    return [value], index


# net bit: list of (instance, pin) or ('port', name) or ('assign', None)
connections = defaultdict(list)
# instance: (master, {pin: [bits]})
instances = {}
modules = 0
for statement in statements:
    words = [value for _, value in statement]
    try:
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                fail(f"{args.netlist} holds more than one module")
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire"):
            index = 1
            width = None
            if words[index] == "[":
                width = (int(words[index + 1]), int(words[index + 3]))
                index = expect(statement, index + 4, "]")
            while words[index] != ";":
                if statement[index][0] != "name":
                    raise Unparsed
                name = words[index]
                if width:
                    vectors[name] = width
                if head != "wire":
                    if width:
                        high, low = width
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
                    else:
                        bits = [name]
                    for bit in bits:
                        connections[bit].append(("port", head))
                index += 1
                if words[index] == ",":
                    index += 1
        elif head == "assign":
            left, index = expression(statement, 1)
            index = expect(statement, index, "=")
            right, index = expression(statement, index)
            expect(statement, index, ";")
            for bit in left + right:
                connections[bit].append(("assign", None))
        elif statement[0][0] == "name" and statement[1][0] == "name":
            master, name = words[0], words[1]
            pins = {}
            index = expect(statement, 2, "(")
            while words[index] != ")":
                index = expect(statement, index, ".")
                pin = words[index]
                index = expect(statement, index + 1, "(")
                if words[index] == ")":
                    bits = []
                else:
                    bits, index = expression(statement, index)
                index = expect(statement, index, ")")
                pins[pin] = bits
                for bit in bits:
                    connections[bit].append((name, pin))
                if words[index] == ",":
                    index += 1
            expect(statement, index + 1, ";")
            if name in instances:
                fail(f"{name} is instantiated twice in {args.netlist}")
            instances[name] = (master, pins)
        else:
            raise Unparsed
    except (Unparsed, IndexError, ValueError):
        fail(f"unparsed statement in {args.netlist}: {' '.join(words)[:100]}")
if modules != 1 or not instances:
    fail(f"no module or no cell in {args.netlist}")

# ======================================================================
# Spares
# ======================================================================

faults = []
spares = {name: cell for name, cell in instances.items() if name.startswith(PREFIX)}
if not spares:
    fail(f"no cell named {PREFIX}* in {args.netlist}")
placed_spares = {name for name in components if name.startswith(PREFIX)}
for name in sorted(set(spares) ^ placed_spares):
    where = args.netlist if name in spares else args.def_file
    faults.append(f"{name} only in {where}")

kinds = {}
for name, (master, pins) in sorted(spares.items()):
    family = family_of(master)
    if family not in PINS:
        fail(f"{name} is a {master}, which has no entry among the spare families")
    kinds[name] = "tie" if family in TIE_LEVEL else "flop" if family in FLOPS else "gate"
    if name in components:
        if components[name][0] != master:
            faults.append(f"{name} is {master} in the netlist and {components[name][0]} in the DEF")
        if components[name][1] is None:
            faults.append(f"{name} is not placed")


def tie_level(bit):
    """Level of a tied net bit, or None when it is not tied."""
    if bit.startswith("constant "):
        return bit.split()[1]
    levels = []
    for owner, pin in connections[bit]:
        if owner in ("port", "assign"):
            return None
        master = instances[owner][0]
        family = family_of(master)
        if family in TIE_LEVEL and pin in PINS[family][1]:
            levels.append(TIE_LEVEL[family])
    return levels[0] if len(levels) == 1 else None


# Spares taken by a metal-only ECO: every signal pin joins the patch, and
# nothing is left on a tie
used = set()
if args.used:
    for number, line in enumerate(read(args.used).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] != "connect":
            fail(f"unparsed line {number} of {args.used}: {line.strip()[:80]}")
        if words[1].startswith(PREFIX):
            used.add(words[1])
    if not used:
        fail(f"{args.used} uses no spare")
    for name in sorted(used - set(spares)):
        faults.append(f"{name} is used by the patch and is no spare of {args.netlist}")

for name in sorted(used & set(spares)):
    master, pins = spares[name]
    inputs, outputs = PINS[family_of(master)]
    for pin in inputs + outputs:
        bits = pins.get(pin, [])
        if len(bits) != 1:
            faults.append(f"used spare {name} pin {pin} is not connected")
        elif pin in inputs and tie_level(bits[0]) is not None:
            faults.append(f"used spare {name} pin {pin} is still tied")
        elif pin in outputs and not [owner for owner in connections[bits[0]] if owner != (name, pin)]:
            faults.append(f"used spare {name} output {pin} drives nothing")

for name, (master, pins) in sorted(spares.items()):
    if kinds[name] == "tie" or name in used:
        continue
    inputs, outputs = PINS[family_of(master)]
    for pin in inputs:
        bits = pins.get(pin, [])
        if len(bits) != 1:
            faults.append(f"{name} pin {pin} is not connected")
            continue
        level = tie_level(bits[0])
        if level is None:
            faults.append(f"{name} pin {pin} is on {bits[0]}, not on a tie cell or a supply")
        elif kinds[name] == "flop" and pin == "CLK" and level != "0":
            faults.append(f"{name} clock is tied high")
    for pin in outputs:
        for bit in pins.get(pin, []):
            others = [owner for owner in connections[bit] if owner != (name, pin)]
            if others or bit.startswith("constant "):
                faults.append(f"{name} output {pin} drives {bit}")
    for pin in pins:
        if pin not in inputs and pin not in outputs:
            faults.append(f"{name} pin {pin} is not a pin of {master}")

# ======================================================================
# Regions
# ======================================================================


def apportion(total, weights):
    total_weight = sum(weights)
    if total == 0:
        return [0] * len(weights)
    if total_weight == 0:
        fail(f"no standard cell in {args.def_file} to share the spares among")
    counts = [total * weight // total_weight for weight in weights]
    order = sorted(range(len(weights)), key=lambda index: (-(total * weights[index] % total_weight), index))
    for index in order[:total - sum(counts)]:
        counts[index] += 1
    return counts


bins = columns * rows
weights = [0] * bins
registers = [0] * bins
for name, (master, point) in components.items():
    if point is None or not KIT_CELL.search(master) or NOT_COUNTED.match(master) or name.startswith(PREFIX):
        continue
    weight = args.focus_weight if any(fnmatch.fnmatchcase(name, pattern) for pattern in focus) else 1
    weights[bin_of(point)] += weight
    if re.match(r"(SDF|DFF)", master):
        registers[bin_of(point)] += 1

group_of = {}
for name, kind in kinds.items():
    match = re.match(rf"{PREFIX}([^_]+)_", name)
    if not match:
        fail(f"{name} has no group in its name ({PREFIX}GROUP_...)")
    group_of[name] = match.group(1)
gate_groups = {group_of[name] for name, kind in kinds.items() if kind == "gate"}
flop_total = sum(1 for kind in kinds.values() if kind == "flop")
corner_bins = args.corner_bins.split()
for name in corner_bins:
    if not any(bin_name(index) == name for index in range(bins)):
        fail(f"--corner-bins names {name}, which is no bin of the {columns}x{rows} grid")
flop_floors = [max(args.flop_min if registers[index] else 0,
                   args.corner_flops if bin_name(index) in corner_bins else 0) for index in range(bins)]


def apportion_floors(total, weights, floors):
    if sum(floors) > total:
        fail(f"floors of {sum(floors)} above the {total} to share")
    return [floor + share for floor, share in zip(floors, apportion(total - sum(floors), weights))]


if any(flop_floors):
    expected_flops = apportion_floors(flop_total, registers, flop_floors)
    expected_groups = apportion_floors(len(gate_groups), weights, [1 if count else 0 for count in expected_flops])
else:
    expected_groups = apportion(len(gate_groups), weights)
    expected_flops = apportion(flop_total, [w if g else 0 for w, g in zip(weights, expected_groups)])

found = defaultdict(Counter)
masters = defaultdict(Counter)
for name in spares:
    if name in components and components[name][1] is not None:
        index = bin_of(components[name][1])
        found[index][kinds[name]] += 1
        masters[index][spares[name][0].split("_ASAP7")[0]] += 1

print(f"spare_check: core ({core[0]} {core[1]}) ({core[2]} {core[3]}), grid {columns}x{rows}, "
      f"focus {' '.join(focus)} x{args.focus_weight}")
print(f"spare_check: {'bin':<6} {'weight':>7} {'groups':>7} {'gates':>6} {'flops':>10} {'ties':>5}  cells")
for index in range(bins):
    counts = found[index]
    print(f"spare_check: {bin_name(index):<6} {weights[index]:>7} {expected_groups[index]:>7} "
          f"{counts['gate']:>6} {counts['flop']:>4} of {expected_flops[index]:<3} {counts['tie']:>5}  "
          + ", ".join(f"{cell} {count}" for cell, count in sorted(masters[index].items())))
    if expected_groups[index] and not counts["gate"]:
        faults.append(f"{bin_name(index)} should hold {expected_groups[index]} groups and has no spare gate")
    if expected_flops[index] and not counts["flop"]:
        faults.append(f"{bin_name(index)} should hold {expected_flops[index]} spare flops and has none")
    if counts["flop"] < flop_floors[index]:
        faults.append(f"{bin_name(index)} holds {counts['flop']} spare flops, at least {flop_floors[index]} asked")

# ======================================================================
# Verdict
# ======================================================================

if faults:
    shown = "; ".join(faults[:10])
    fail(f"{len(faults)} faults: {shown}" + (" ..." if len(faults) > 10 else ""))
totals = Counter(kinds.values())
if args.used:
    taken = Counter(kinds[name] for name in used)
    by_bin = defaultdict(Counter)
    for name in spares:
        if name in components and components[name][1] is not None and kinds[name] != "tie":
            by_bin[bin_of(components[name][1])]["used" if name in used else "free"] += 1
    for index in range(bins):
        if by_bin[index]:
            print(f"spare_check: {bin_name(index):<6} used {by_bin[index]['used']:>3}, free {by_bin[index]['free']:>3}")
    print(f"spare_check: used {taken['gate']} gates and {taken['flop']} flops; free {totals['gate'] - taken['gate']} "
          f"gates, {totals['flop'] - taken['flop']} flops and {totals['tie']} ties")
print(f"spare_check: PASS {totals['gate']} gates, {totals['flop']} flops and {totals['tie']} ties in "
      f"{len(gate_groups)} groups over {sum(1 for index in range(bins) if found[index]['gate'])} of {bins} bins, "
      f"every free input tied and every free output open" + (f", {len(used)} in use" if used else ""))
