# ----------------------------------------------------------------------
# floorplan_picture.py
# Floorplan picture of the final layout by unit
# ----------------------------------------------------------------------

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

results = os.environ["RESULTS"]
lefs = os.environ["CELL_LEFS"].split() + os.environ["LAYOUT_EXTRA_LEFS"].split() \
    + os.environ["MACRO_LEFS"].split()
picture_width = 800


def fail(message):
    print(f"flow: FAIL floorplan picture: {message}")
    sys.exit(1)


# ======================================================================
# Cell sizes
# ======================================================================

sizes = {}
for path in lefs:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
macro_masters = set()
for path in os.environ["MACRO_LEFS"].split():
    with open(path) as lef:
        macro_masters |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# ======================================================================
# Final DEF
# ======================================================================

# Only the placement, the net connections and the M8 and M9 straps are
# read; the routed wires are passed over.
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
strap = re.compile(r"^\s*(?:NEW|\+ ROUTED) (M8|M9) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)")

scale = 1000.0
die = None
cells = {}
nets = []
straps = []
section = None
members = None
with open(os.path.join(results, "final.def")) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = db.DBox(numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
        elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            found = component.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                cells[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                members = []
                nets.append(members)
                line = line.lstrip()[2:].split(" ", 1)[1] if " " in line.lstrip()[2:] else ""
            if members is None:
                continue
            head = line.split("+", 1)
            members.extend(found for found in connection.findall(head[0]) if found[0] != "PIN")
            if len(head) > 1:
                members = None
        elif section == "SPECIALNETS":
            found = strap.match(line)
            if found:
                layer, width, x1, y1, x2, y2 = found.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / 2.0
                straps.append((layer, db.DBox(min(int(x1), int(x2)) - half, min(int(y1), int(y2)) - half,
                                              max(int(x1), int(x2)) + half,
                                              max(int(y1), int(y2)) + half) * (1.0 / scale)))
if die is None or not cells:
    fail("no die area or no components in the DEF")
missing = sorted({master for master, *_ in cells.values()} - set(sizes))
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")

# ======================================================================
# Units
# ======================================================================

# Synthesis flattens the logic, so only flops, clock gates and macros keep
# the unit's name. A gate takes the unit that most of the named cells on
# its nets belong to, round by round outwards; clock, reset, scan enable
# and other nets of more than 24 cells carry no unit.
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
clock_tree = re.compile(r"^(clkbuf|clkload)")
unit = {}
for name, (master, *_) in cells.items():
    if physical.match(master):
        continue
    if clock_tree.match(name):
        unit[name] = "clock tree"
    elif name.startswith("u_") and "." in name:
        unit[name] = name.split(".", 1)[0]
    else:
        unit[name] = None

neighbours = collections.defaultdict(list)
for members in nets:
    names = [name for name, pin in members if name in unit]
    if len(names) > 24 or any(unit[name] == "clock tree" or pin == "CLK" for name, pin in members
                              if name in unit):
        continue
    for name in names:
        if unit[name] is None:
            neighbours[name].extend(other for other in names if other != name)

for round_number in range(60):
    votes = {}
    for name, others in neighbours.items():
        if unit[name] is not None:
            continue
        count = collections.Counter(unit[other] for other in others
                                    if unit[other] not in (None, "clock tree"))
        if count:
            votes[name] = max(sorted(count), key=count.get)
    if not votes:
        break
    unit.update(votes)
for name in unit:
    if unit[name] is None:
        unit[name] = "top level"

logic_units = sorted({name for name in unit.values()} - {"clock tree", "top level"})
groups = logic_units + ["clock tree", "top level"]
tally = collections.Counter(unit.values())
print("flow: floorplan picture: " + ", ".join(f"{group} {tally[group]}" for group in groups))

# ======================================================================
# Drawing
# ======================================================================

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#bcbd22", "#17becf", "#393b79", "#ad494a", "#637939", "#7b4173", "#3182bd"]
colours = {group: palette[index % len(palette)] for index, group in enumerate(logic_units)}
colours["clock tree"] = "#303030"
colours["top level"] = "#a0a0a0"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layer = {group: layout.layer(index + 1, 0) for index, group in enumerate(groups)}
strap_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
label_layer = layout.layer(102, 0)
die_layer = layout.layer(103, 0)
text = db.TextGenerator.default_generator()

top.shapes(die_layer).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                                       db.DPoint(die.right, die.top), db.DPoint(die.left, die.top),
                                       db.DPoint(die.left, die.bottom)], 0.3))

for name, (master, x, y, orient) in cells.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master in macro_masters:
        top.shapes(macro_layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                 db.DPoint(box.left, box.top), box.p1], 0.5))
        label = name.split(".")[-2] if name.endswith(".u_macro") else name
        glyphs = text.text(label, layout.dbu, 3.2).sized(60)
        shape = glyphs.bbox()
        if shape.width() * layout.dbu > box.width() - 2:
            glyphs.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
            shape = glyphs.bbox()
        centre = box.center()
        glyphs.move(round(centre.x / layout.dbu) - shape.center().x, round(centre.y / layout.dbu) - shape.center().y)
        top.shapes(label_layer).insert(glyphs)
    elif name in unit:
        top.shapes(layer[unit[name]]).insert(box)

for name, box in straps:
    top.shapes(strap_layer).insert(box)

# Legend
# Below the die, in four columns
columns = 4
column_width = die.width() / columns
row_height = 6.5
legend = groups + ["M8, M9 straps", "macros"]
for index, group in enumerate(legend):
    x = die.left + (index % columns) * column_width
    y = die.bottom - 8 - (index // columns) * row_height
    swatch = db.DBox(x, y - 2.2, x + 4.4, y + 2.2)
    if group in layer:
        top.shapes(layer[group]).insert(swatch)
    elif group == "macros":
        top.shapes(macro_layer).insert(db.DPath([swatch.p1, db.DPoint(swatch.right, swatch.bottom), swatch.p2,
                                                 db.DPoint(swatch.left, swatch.top), swatch.p1], 0.5))
    else:
        top.shapes(strap_layer).insert(swatch)
    glyphs = text.text(group, layout.dbu, 3.6).sized(60)
    glyphs.move(round((x + 6.5) / layout.dbu), round((y - 1.8) / layout.dbu))
    top.shapes(label_layer).insert(glyphs)

# ======================================================================
# Picture
# ======================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()


def show(index, fill, frame, dither, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Listed from the bottom. The straps lie under the cells, so they show
# faintly in the gaps, halos and macros.
show(strap_layer, "#e2e2e2", "#e2e2e2", 0)
for group in groups:
    show(layer[group], colours[group], colours[group], 0)
show(die_layer, "#404040", "#404040", 0)
show(macro_layer, "#000000", "#000000", 0)
show(label_layer, "#000000", "#000000", 0)

rows = (len(legend) + columns - 1) // columns
frame = db.DBox(die.left - 3, die.bottom - 8 - rows * row_height, die.right + 3, die.top + 3)
height = round(picture_width * frame.height() / frame.width())
output = os.path.join(results, "floorplan.png")
view.save_image_with_options(output, picture_width, height, 0, 2, 0, frame, False)
print(f"flow: floorplan picture: wrote {output}, {picture_width} by {height} pixels")
