#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ndr_spacing.py
# Wires beside clock nets closer than the clock rule
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

BUCKET = 2000
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", required=True, help="technology LEF, for the default widths")
parser.add_argument("--nets", required=True, help="patch net list, first word of each line")
args = parser.parse_args()


def fail(text):
    print(f"ndr_spacing: FAIL {text}")
    sys.exit(1)


sys.excepthook = lambda kind, error, trace: print(f"ndr_spacing: FAIL cannot parse: {error!r}")


def read_lines(path):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Patch nets
patch = set()
for line in read_lines(args.nets):
    words = line.split("#", 1)[0].split()
    if words:
        patch.add(words[0])
if not patch:
    fail(f"{args.nets} names no net")

# Default widths, in microns
widths = {}
layer = None
for line in read_lines(args.lef):
    words = line.split("#", 1)[0].replace(";", " ; ").split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:2] == ["TYPE", "ROUTING"] and layer not in widths:
        widths[layer] = None
    elif words[:1] == ["WIDTH"] and words[2:] == [";"] and layer in widths and widths[layer] is None:
        widths[layer] = float(words[1])
if not widths or None in widths.values():
    fail(f"{args.lef} gives no width for some routing layer")

# ======================================================================
# DEF
# ======================================================================

lines = read_lines(args.def_file)
units = None
rules = {}
nets = {}
section = None
name = None
for number, line in enumerate(lines, 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[0] in ("NONDEFAULTRULES", "NETS") and section is None:
        section = words[0]
    elif words[0] == "END" and words[1:2] == [section]:
        section = None
    elif section == "NONDEFAULTRULES":
        if words[0] == "-":
            name = words[1]
            rules[name] = {}
        for index, word in enumerate(words[:-3]):
            if word == "LAYER" and words[index - 1] == "+":
                entry = dict(zip(words[index + 2::2], words[index + 3::2]))
                if "SPACING" not in entry:
                    fail(f"line {number}: rule {name} gives {words[index + 1]} no spacing")
                rules[name][words[index + 1]] = {key: int(value) for key, value in entry.items()
                                                 if key in ("WIDTH", "SPACING", "WIREEXT")}
    elif section == "NETS":
        if words[0] == "-":
            name = words[1].replace("\\", "")
            nets[name] = {"rule": None, "clock": False, "wiring": []}
            wiring = False
        net = nets[name]
        for index, word in enumerate(words[:-1]):
            if words[index - 1] != "+":
                continue
            if word in WIRING:
                wiring = True
            elif word == "NONDEFAULTRULE":
                net["rule"] = words[index + 1]
            elif word == "USE":
                net["clock"] = words[index + 1] == "CLOCK"
        if wiring and (words[0] == "NEW" or words[1:2] and words[1] in WIRING):
            net["wiring"].append(number)
if units is None:
    fail(f"{args.def_file} has no UNITS DISTANCE MICRONS")
if not rules:
    fail(f"{args.def_file} has no NONDEFAULTRULES section")
if not nets:
    fail(f"{args.def_file} has no NETS")
missing = sorted(patch - set(nets))
if missing:
    fail(f"{len(missing)} patch nets are not in the DEF: {' '.join(missing[:5])}")
for net in nets.values():
    if net["rule"] is not None and net["rule"] not in rules:
        fail(f"non-default rule {net['rule']} is not defined in the DEF")
default_width = {layer: round(width * units) for layer, width in widths.items()}

# Clock nets without a rule are held to the tree's rule for comparison only
reference = next(iter(rules)) if len(rules) == 1 else None


def boxes(net):
    """Metal boxes of the paths and patches, each with its rule."""
    found = []
    for number in net["wiring"]:
        words = lines[number - 1].replace(";", " ; ").split()
        start = 2 if words[0] == "+" else 1
        layer = words[start]
        rule = net["rule"]
        if words[start + 1] in ("TAPER", "TAPERRULE"):
            rule = words[start + 2] if words[start + 1] == "TAPERRULE" else None
        entry = rules.get(rule, {}).get(layer, {})
        width = entry.get("WIDTH", default_width.get(layer))
        if width is None:
            fail(f"line {number}: layer {layer} is not a routing layer of the LEF")
        extension = entry.get("WIREEXT", width / 2)
        text = " ".join(words[start + 1:])
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", text[:rect.start()] if rect else text)
        if not points or "*" in points[0]:
            fail(f"line {number}: no point in '{text}'")
        x, y = int(points[0][0]), int(points[0][1])
        if rect:
            left, bottom, right, top = map(int, rect.groups())
            found.append((layer, x + left, y + bottom, x + right, y + top, rule))
        for next_x, next_y in points[1:]:
            next_x = x if next_x == "*" else int(next_x)
            next_y = y if next_y == "*" else int(next_y)
            if next_x != x and next_y != y:
                fail(f"line {number}: diagonal path")
            half_x = extension if next_y == y else width / 2
            half_y = extension if next_x == x else width / 2
            found.append((layer, min(x, next_x) - half_x, min(y, next_y) - half_y,
                          max(x, next_x) + half_x, max(y, next_y) + half_y, rule))
            x, y = next_x, next_y
    return found


# ======================================================================
# Clock boxes by bucket
# ======================================================================

grid = defaultdict(list)
clocks = []
for name, net in nets.items():
    if net["rule"] is None and not net["clock"]:
        continue
    for layer, left, bottom, right, top, rule in boxes(net):
        kind = "ruled" if rule is not None else "leaf"
        entry = rules.get(rule or reference, {}).get(layer)
        if entry is None:
            continue
        spacing = entry["SPACING"]
        clocks.append((name, layer, left, bottom, right, top, spacing, kind))
        for column in range(int(left - spacing) // BUCKET, int(right + spacing) // BUCKET + 1):
            for row in range(int(bottom - spacing) // BUCKET, int(top + spacing) // BUCKET + 1):
                grid[layer, column, row].append(len(clocks) - 1)
if not any(clock[7] == "ruled" for clock in clocks):
    fail("no wire of a net with a non-default rule")

# ======================================================================
# Neighbours
# ======================================================================

# Spacing is edge to edge, so both nets' half widths come off the distance
# between centrelines. Parallel length is the overlap of the two boxes'
# projections, wire extensions included.
close = []
measured = defaultdict(int)
for name, net in nets.items():
    group = "patch" if name in patch else "clock" if net["rule"] or net["clock"] else "other"
    for layer, left, bottom, right, top, rule in boxes(net):
        measured[group] += 1
        seen = set()
        for column in range(int(left) // BUCKET, int(right) // BUCKET + 1):
            for row in range(int(bottom) // BUCKET, int(top) // BUCKET + 1):
                seen.update(grid.get((layer, column, row), ()))
        for index in seen:
            clock, _, clock_left, clock_bottom, clock_right, clock_top, spacing, kind = clocks[index]
            if clock == name:
                continue
            overlap_x = min(right, clock_right) - max(left, clock_left)
            overlap_y = min(top, clock_top) - max(bottom, clock_bottom)
            if overlap_x > 0 and overlap_y > 0:
                gap, length = 0, max(overlap_x, overlap_y)
            elif overlap_x > 0:
                gap, length = -overlap_y, overlap_x
            elif overlap_y > 0:
                gap, length = -overlap_x, overlap_y
            else:
                continue
            if gap < spacing:
                close.append((group, kind, name, clock, layer, gap, spacing, length))
if measured["patch"] == 0:
    fail("the patch nets have no wiring")

# ======================================================================
# Report
# ======================================================================


def microns(value):
    return f"{value / units:.3f}"


print(f"ndr_spacing: {len(nets)} nets, {sum(1 for clock in clocks if clock[7] == 'ruled')} boxes of "
      f"nets with a rule, {sum(1 for clock in clocks if clock[7] == 'leaf')} of clock nets without one "
      f"(held to {reference}'s spacing for comparison)")
print(f"ndr_spacing: boxes measured: patch {measured['patch']}, other {measured['other']}, "
      f"clock {measured['clock']}")
for group, kind, name, clock, layer, gap, spacing, length in sorted(close):
    if group == "patch" and kind == "ruled":
        print(f"  {name}  {clock}  {layer}  spacing {microns(gap)}  rule {microns(spacing)}"
              f"  parallel {microns(length)} um")
summary = defaultdict(lambda: [0, set()])
for group, kind, name, clock, layer, gap, spacing, length in close:
    summary[group, kind, layer][0] += 1
    summary[group, kind, layer][1].add((name, clock))
print(f"ndr_spacing: {'neighbour':9}  {'clock':5}  {'layer':5}  {'box pairs':>9}  {'net pairs':>9}")
for (group, kind, layer), (pairs, net_pairs) in sorted(summary.items()):
    print(f"ndr_spacing: {group:9}  {kind:5}  {layer:5}  {pairs:9}  {len(net_pairs):9}")
for kind, label in (("ruled", "nets with a rule"), ("leaf", "clock nets without one")):
    counts = [sum(1 for entry in close if entry[:2] == (group, kind)) for group in ("patch", "other", "clock")]
    print(f"ndr_spacing: box pairs closer than the rule beside {label}: "
          f"patch {counts[0]}, other {counts[1]}, clock {counts[2]}")
