#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_blockage.py
# Route's macro pin blockages against the placed pins
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SUPPLY = {"POWER", "GROUND"}

# Orientation about the origin, as the database applies it
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True,
                    help="technology LEF, a cell LEF with the row site, and the macro LEFs")
args = parser.parse_args()


def fail(text):
    print(f"macro_blockage: FAIL {text}")
    sys.exit(1)


sys.excepthook = lambda kind, error, trace: print(f"macro_blockage: FAIL cannot parse: {error!r}")


def read_lines(path):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ======================================================================
# LEF
# ======================================================================

routing = []
widths = {}
sites = {}
vias = defaultdict(set)
macros = {}
for path in args.lef:
    lines = read_lines(path)
    block = None
    name = None
    pin = None
    layer = None
    for line in lines:
        words = re.sub(r'"[^"]*"', "", line.split("#", 1)[0]).replace(";", " ; ").split()
        if not words:
            continue
        if block is None and words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
            block, name = words[0], words[0]
            continue
        if block is None and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and ";" not in words:
            block, name = words[0], words[1]
            continue
        if words == ["END", name] and pin is None:
            block = None
            continue
        if block == "LAYER":
            if words[:2] == ["TYPE", "ROUTING"] and name not in routing:
                routing.append(name)
            elif words[0] == "WIDTH" and words[2:] == [";"] and name in routing and name not in widths:
                widths[name] = float(words[1])
        elif block == "VIA" and words[0] == "LAYER":
            vias[name].add(words[1])
        elif block == "SITE" and words[0] == "SIZE":
            sites[name] = (float(words[1]), float(words[3]))
        elif block == "MACRO":
            macro = macros.setdefault(name, {"block": False, "size": None, "pins": {}})
            if words[:2] == ["CLASS", "BLOCK"]:
                macro["block"] = True
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "boxes": []}
            elif words[0] == "OBS":
                pin = "OBS"
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif pin not in (None, "OBS"):
                if words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro["pins"][pin]["boxes"].append((layer, *map(float, words[1:5])))
macros = {name: macro for name, macro in macros.items() if macro["block"]}
if not routing or not macros or not sites:
    fail("the LEF files give no routing layers, no block macro or no site")

# ======================================================================
# DEF
# ======================================================================

lines = read_lines(args.def_file)
units = None
die = None
rows = []
instances = {}
section = None
nets = {}
name = None
header = []
for number, line in enumerate(lines, 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[0] == "DIEAREA":
        values = [int(word) for word in words if word.lstrip("-").isdigit()]
        die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    elif words[0] == "ROW":
        rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                     int(words[11]), int(words[12])))
    elif words[0] in ("COMPONENTS", "VIAS", "NETS") and section is None:
        section = words[0]
    elif words[0] == "END" and words[1:2] == [section]:
        section = None
    elif section == "COMPONENTS" and words[0] == "-" and words[2] in macros:
        place = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED")]
        if not place:
            fail(f"line {number}: macro {words[1]} is not placed")
        index = place[0]
        instances[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    elif section == "VIAS":
        if words[0] == "-":
            name = words[1]
        for index, word in enumerate(words[:-1]):
            if word in ("LAYERS", "RECT", "POLYGON") and words[index - 1] == "+":
                vias[name].update(words[index + 1:index + 4] if word == "LAYERS" else words[index + 1:index + 2])
    elif section == "NETS":
        if words[0] == "-":
            name = None
            header = [line]
            continue
        if header and (words[0] == "NEW" or words[1:2] and words[1] in WIRING and words[0] == "+"):
            text = " ".join(header)
            pins = [pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text) if pair[0] in instances]
            if pins:
                name = text.split()[1]
                nets[name] = {"pins": pins, "wiring": []}
            header = []
        elif header:
            header.append(line)
            continue
        if name is not None and (words[0] == "NEW" or words[1:2] and words[1] in WIRING):
            nets[name]["wiring"].append(number)
if units is None or die is None:
    fail(f"{args.def_file} has no UNITS or DIEAREA")
if not instances:
    fail(f"{args.def_file} places no macro of the LEF files")
if not rows:
    fail(f"{args.def_file} has no ROW")
if not nets:
    fail(f"{args.def_file} has no routed net on a macro pin")
if any(macros[master]["size"] is None for master, *_ in instances.values()):
    fail("a macro of the DEF has no SIZE in the LEF files")
if any(row[0] not in sites for row in rows):
    fail("a row's site is in none of the LEF files")


def scaled(value):
    return round(value * units)


def transform(orient, box, shift_x, shift_y):
    corners = [ORIENTS[orient](box[0], box[1]), ORIENTS[orient](box[2], box[3])]
    return (min(corner[0] for corner in corners) + shift_x, min(corner[1] for corner in corners) + shift_y,
            max(corner[0] for corner in corners) + shift_x, max(corner[1] for corner in corners) + shift_y)


def overlap(a, b, touching=False):
    if touching:
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Outlines, rows and the core as the rows' bounding box
outlines = {}
shifts = {}
for inst, (master, x, y, orient) in instances.items():
    size = (0, 0) + tuple(map(scaled, macros[master]["size"]))
    turned = transform(orient, size, 0, 0)
    shifts[inst] = (x - turned[0], y - turned[1])
    outlines[inst] = transform(orient, size, *shifts[inst])
row_boxes = []
for site, x, y, count_x, count_y, step_x, step_y in rows:
    width, height = map(scaled, sites[site])
    row_boxes.append((x, y, x + step_x * (count_x - 1) + width, y + step_y * (count_y - 1) + height))
core = (min(row[0] for row in row_boxes), min(row[1] for row in row_boxes),
        max(row[2] for row in row_boxes), max(row[3] for row in row_boxes))

# ======================================================================
# Blockages: placed pin against the route's box
# ======================================================================

# The route applied the orientation about the instance's location, so a
# mirrored or rotated macro got its blockages beside its outline.
pins = {}
blockages = defaultdict(list)
for inst, (master, x, y, orient) in instances.items():
    for pin, entry in macros[master]["pins"].items():
        if entry["use"] in SUPPLY:
            continue
        for layer, *box in entry["boxes"]:
            if layer not in routing or routing.index(layer) + 1 >= len(routing):
                fail(f"{master}/{pin}: no routing layer above {layer}")
            above = routing[routing.index(layer) + 1]
            box = tuple(map(scaled, box))
            placed = transform(orient, box, *shifts[inst])
            wrong = transform(orient, box, x, y)
            pins.setdefault((inst, pin), []).append((layer, above, placed, wrong))
            blockages[above].append(wrong)

# ======================================================================
# Routed pins
# ======================================================================

default_width = {layer: scaled(width) for layer, width in widths.items()}


def metal(net):
    """Metal boxes and via points of a net's wiring."""
    boxes, points = [], []
    for number in net["wiring"]:
        words = lines[number - 1].replace(";", " ; ").split()
        start = 2 if words[0] == "+" else 1
        layer = words[start]
        half = default_width.get(layer, 0) / 2
        text = " ".join(words[start + 1:])
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
        body = text[:rect.start()] if rect else text
        found = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", body)
        if not found or "*" in found[0]:
            fail(f"line {number}: no point in '{text}'")
        x, y = int(found[0][0]), int(found[0][1])
        if rect:
            left, bottom, right, top = map(int, rect.groups())
            boxes.append((layer, (x + left, y + bottom, x + right, y + top)))
        for next_x, next_y in found[1:]:
            next_x = x if next_x == "*" else int(next_x)
            next_y = y if next_y == "*" else int(next_y)
            boxes.append((layer, (min(x, next_x) - half, min(y, next_y) - half,
                                  max(x, next_x) + half, max(y, next_y) + half)))
            x, y = next_x, next_y
        via = body[body.rfind(")") + 1:].split()
        if via and via[0] not in ("RECT", "MASK", "VIRTUAL"):
            if via[0] not in vias:
                fail(f"line {number}: via {via[0]} is defined neither in the DEF nor in the LEF")
            points.append((vias[via[0]], x, y))
    return boxes, points


access = {}
for name, net in nets.items():
    boxes, points = metal(net)
    for inst, pin in net["pins"]:
        if (inst, pin) not in pins:
            continue
        kinds = []
        for layer, above, placed, wrong in pins[inst, pin]:
            if any(layer in via and above in via and placed[0] <= x <= placed[2] and placed[1] <= y <= placed[3]
                   for via, x, y in points):
                kinds.append("via")
            elif any(shape == above and overlap(box, placed) for shape, box in boxes):
                kinds.append("over")
            elif any(shape == layer and overlap(box, placed, True) for shape, box in boxes):
                kinds.append("first")
        kind = min(kinds, key=["via", "over", "first"].index) if kinds else "neither"
        access[inst, pin] = kind

# ======================================================================
# Report
# ======================================================================


def microns(value):
    return f"{value / units:.3f}"


print(f"macro_blockage: {len(instances)} macros, {len(pins)} signal pins, {len(access)} on routed nets")
print(f"macro_blockage: {'macro':40} {'orient':6} {'pins':>5} {'moved':>5} {'bare':>5} {'routed':>6} "
      f"{'via':>4} {'over':>4} {'first':>5} {'neither':>7}")
for inst in sorted(instances):
    own = [key for key in pins if key[0] == inst]
    moved = [key for key in own if any(entry[2] != entry[3] for entry in pins[key])]
    bare = [key for key in own if not all(any(entry[2][0] >= box[0] and entry[2][1] >= box[1]
                                              and entry[2][2] <= box[2] and entry[2][3] <= box[3]
                                              for box in blockages[entry[1]]) for entry in pins[key])]
    kinds = [access[key] for key in own if key in access]
    print(f"macro_blockage: {inst:40} {instances[inst][3]:6} {len(own):5} {len(moved):5} {len(bare):5} "
          f"{len(kinds):6} {kinds.count('via'):4} {kinds.count('over'):4} {kinds.count('first'):5} "
          f"{kinds.count('neither'):7}")
    up = sorted(f"{pin} ({kind})" for (owner, pin), kind in access.items()
                if owner == inst and kind in ("via", "over"))
    if up:
        print(f"  V4 or own M5 on the stub: {' '.join(up[:8])}{' ...' if len(up) > 8 else ''}")
    if not moved:
        continue

    wrong = [entry[3] for key in moved for entry in pins[key]]
    placed = [entry[2] for key in moved for entry in pins[key]]
    outline = outlines[inst]
    print(f"  outline x {microns(outline[0])} to {microns(outline[2])}, y {microns(outline[1])} to "
          f"{microns(outline[3])} um")
    for label, group in (("placed pins", placed), ("route's blockages", wrong)):
        print(f"  {label}: x {microns(min(box[0] for box in group))} to {microns(max(box[2] for box in group))}, "
              f"y {microns(min(box[1] for box in group))} to {microns(max(box[3] for box in group))} um")
    others = sorted({other for box in wrong for other, area in outlines.items()
                     if other != inst and overlap(box, area)})
    print(f"  blockages outside the macro {sum(1 for box in wrong if not overlap(box, outline))}, "
          f"over rows {sum(1 for box in wrong if any(overlap(box, row) for row in row_boxes))}, "
          f"over other macros {sum(1 for box in wrong if any(overlap(box, outlines[other]) for other in others))}"
          f"{' (' + ' '.join(others) + ')' if others else ''}, "
          f"outside the core {sum(1 for box in wrong if not overlap(box, core))}, "
          f"outside the die {sum(1 for box in wrong if not overlap(box, die))}")
    gap = min(max(box[0] - row[2], row[0] - box[2], box[1] - row[3], row[1] - box[3], 0)
              for box in wrong for row in row_boxes)
    print(f"  nearest row to a blockage {microns(gap)} um away")
if not access:
    fail("no macro signal pin is on a routed net")
