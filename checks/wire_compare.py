#!/usr/bin/env python3
# ----------------------------------------------------------------------
# wire_compare.py
# Routed wire length of two DEFs, net by net
# ----------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict
from pathlib import Path

# Regular wiring of a net; SHIELD paths are read and left out
REGULAR = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE = {"USE", "SOURCE", "PATTERN", "WEIGHT", "ESTCAP", "ORIGINAL", "NONDEFAULTRULE",
             "FREQUENCY", "XTALK", "SHIELDNET"}


def fail(text):
    print(f"wire_compare: FAIL {text}")
    sys.exit(1)


class Unparsed(Exception):
    pass


class Net:
    __slots__ = ("pins", "length", "layers", "paths", "ordered", "shapes")

    def __init__(self):
        self.pins = []
        self.length = 0
        self.layers = defaultdict(int)
        self.paths = []
        self.ordered = None
        self.shapes = None


# ======================================================================
# One net record
# ======================================================================

class Record:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise Unparsed(self.tokens[-1][1], "record ends early")
        word, line = self.tokens[self.index]
        if expected is not None and word != expected:
            raise Unparsed(line, f"'{expected}' expected, '{word}' found")
        self.index += 1
        return word

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def number(self):
        line = self.line()
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise Unparsed(line, f"number expected, '{word}' found")


def read_point(record, previous):
    record.take("(")
    values = []
    while record.peek() != ")":
        line = record.line()
        word = record.take()
        if word == "*" and len(values) < 2 and previous is not None:
            values.append(previous[len(values)])
        else:
            try:
                values.append(int(word))
            except ValueError:
                raise Unparsed(line, f"coordinate expected, '{word}' found")
    record.take(")")
    if len(values) not in (2, 3):
        raise Unparsed(record.line(), "a point takes two coordinates and an extension at most")
    return values[0], values[1]


# A path is a layer, its options and then points, vias and patches; the
# length is that of the segments between consecutive points.
def read_path(record, net, counted):
    layer = record.take()
    if layer in ("(", "+", ";", "NEW"):
        raise Unparsed(record.line(), f"layer expected, '{layer}' found")
    wiring = [layer]
    if record.peek() == "TAPER":
        record.take()
    elif record.peek() == "TAPERRULE":
        record.take()
        record.take()
    if record.peek() == "STYLE":
        record.take()
        record.number()
    previous = None
    while record.peek() not in ("NEW", "+", ";", None):
        word = record.peek()
        if word == "(":
            point = read_point(record, previous)
            if previous is not None and counted:
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                net.length += step
                net.layers[layer] += step
            previous = point
            wiring.append(point)
        elif word == "VIRTUAL":
            record.take()
            previous = read_point(record, previous)
            wiring.append(("VIRTUAL", previous))
        elif word == "RECT":
            record.take()
            record.take("(")
            box = tuple(record.number() for _ in range(4))
            record.take(")")
            wiring.append(("RECT", box))
        elif word == "MASK":
            record.take()
            record.take()
        else:
            if previous is None:
                raise Unparsed(record.line(), f"via '{word}' before any point")
            via = record.take()
            if record.peek() in ORIENTS:
                via += " " + record.take()
            wiring.append(via)
            # Segments after a via lie on a layer that the DEF does not name
            layer = f"after {via}"
    if previous is None:
        raise Unparsed(record.line(), f"path on {wiring[0]} has no point")
    net.paths.append(tuple(wiring))


def read_net(tokens):
    record = Record(tokens)
    net = Net()
    record.take("-")
    name = record.take()

    # Connections
    while record.peek() in ("(", "MUSTJOIN"):
        if record.take() == "MUSTJOIN":
            record.take("(")
        first = record.take()
        second = record.take()
        if record.peek() == "+":
            record.take()
            record.take("SYNTHESIZED")
        record.take(")")
        net.pins.append(f"{first}/{second}")

    # Options and wiring
    while record.peek() == "+":
        record.take()
        line = record.line()
        keyword = record.take()
        if keyword in REGULAR or keyword == "SHIELD":
            if keyword == "SHIELD":
                record.take()
            read_path(record, net, keyword in REGULAR)
            while record.peek() == "NEW":
                record.take()
                read_path(record, net, keyword in REGULAR)
        elif keyword in ONE_VALUE:
            record.take()
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while record.peek() not in ("+", ";", None):
                record.take()
        else:
            raise Unparsed(line, f"option '+ {keyword}' is not read")
    record.take(";")
    if record.index != len(tokens):
        raise Unparsed(record.line(), "text after the end of the net")

    # Only digests of the wiring are kept: one of the paths in the order
    # written, one of the same paths in any order
    net.ordered = hash(tuple(net.paths))
    net.shapes = hash(tuple(sorted(map(repr, net.paths))))
    net.paths = len(net.paths)
    return name, net


# ======================================================================
# DEF file
# ======================================================================

def read_def(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    units = None
    declared = None
    nets = {}
    section = None
    tokens = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section != "NETS":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        units = int(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                elif words[0] == "NETS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                    declared = int(words[1])
                    section = "NETS"
                elif words[0] in ("SPECIALNETS", "COMPONENTS", "PINS", "VIAS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                continue

            if words[:2] == ["END", "NETS"]:
                if tokens:
                    fail(f"{path}:{number}: net {tokens[1][0] if len(tokens) > 1 else ''} has no ';'")
                section = "done"
                break
            for word in words:
                tokens.append((word, number))
                if word == ";":
                    try:
                        name, net = read_net(tokens)
                    except Unparsed as error:
                        bad, reason = error.args
                        fail(f"{path}:{bad}: unparsed line ({reason}): {source_line(path, bad)}")
                    if name in nets:
                        fail(f"{path}:{number}: net {name} is given twice")
                    nets[name] = net
                    tokens = []

    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        fail(f"{path}: no NETS section")
    if section != "done":
        fail(f"{path}: NETS section has no END NETS, the file is cut short after {len(nets)} nets")
    if len(nets) != declared:
        fail(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return units, nets


def source_line(path, wanted):
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if number == wanted:
                return line.strip()[:100]
    return ""


# ======================================================================
# Comparison
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--group", action="append", default=[], metavar="PREFIX",
                        help="split new nets whose names start with PREFIX; may be repeated")
    parser.add_argument("--list", metavar="FILE", help="write every net's lengths to FILE")
    args = parser.parse_args()

    for path in (args.before, args.after):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    before_units, before = read_def(args.before)
    after_units, after = read_def(args.after)

    def um(value, units):
        return value / units

    new = [name for name in after if name not in before]
    kept = [name for name in after if name in before]
    removed = [name for name in before if name not in after]

    rows = []

    def row(label, names, side_before, side_after):
        length_before = sum(um(before[name].length, before_units) for name in names) if side_before else None
        length_after = sum(um(after[name].length, after_units) for name in names) if side_after else None
        rows.append((label, len(names), length_before, length_after))

    row("new nets", new, False, True)
    grouped = set()
    for prefix in args.group:
        members = [name for name in new if name.startswith(prefix) and name not in grouped]
        grouped.update(members)
        row(f"  {prefix}*", members, False, True)
    if args.group:
        row("  other new nets", [name for name in new if name not in grouped], False, True)
    row("kept nets", kept, True, True)
    changed = [name for name in kept if before[name].ordered != after[name].ordered]
    unchanged = [name for name in kept if before[name].ordered == after[name].ordered]
    reordered = [name for name in changed if before[name].shapes == after[name].shapes]
    moved_pins = [name for name in kept if sorted(before[name].pins) != sorted(after[name].pins)]
    row("  wiring changed", changed, True, True)
    row("    reordered only", reordered, True, True)
    row("  wiring as before", unchanged, True, True)
    row("  pins changed", moved_pins, True, True)
    row("removed nets", removed, True, False)
    total_before = sum(um(net.length, before_units) for net in before.values())
    total_after = sum(um(net.length, after_units) for net in after.values())
    rows.append(("all nets", len(set(before) | set(after)), total_before, total_after))

    def cell(value):
        return f"{value:14,.1f}" if value is not None else f"{'--':>14}"

    print("wire_compare: regular wiring of NETS (ROUTED, FIXED, COVER, NOSHIELD paths), the sum of "
          "segment lengths between consecutive points; SPECIALNETS, SHIELD paths, vias and RECT "
          "patches are not counted")
    for label, path, units, nets in (("before", args.before, before_units, before),
                                     ("after", args.after, after_units, after)):
        routed = sum(1 for net in nets.values() if net.paths)
        print(f"wire_compare: {label:6s} {path}: {len(nets)} nets, {routed} routed, {units} units per um")
    print()
    print(f"{'class':22s} {'nets':>8s} {'before (um)':>14s} {'after (um)':>14s} {'change (um)':>14s}")
    for label, count, length_before, length_after in rows:
        change = (length_after or 0) - (length_before or 0)
        print(f"{label:22s} {count:8d} {cell(length_before)} {cell(length_after)} {change:14,.1f}")
    print()

    print(f"{'layer':22s} {'before (um)':>14s} {'after (um)':>14s}")
    layers_before = defaultdict(int)
    layers_after = defaultdict(int)
    for net in before.values():
        for layer, length in net.layers.items():
            layers_before[layer] += length
    for net in after.values():
        for layer, length in net.layers.items():
            layers_after[layer] += length
    for layer in sorted(set(layers_before) | set(layers_after)):
        print(f"{layer:22s} {cell(um(layers_before[layer], before_units))} "
              f"{cell(um(layers_after[layer], after_units))}")
    print()

    if args.list:
        with open(args.list, "w") as channel:
            channel.write("net\tclass\tbefore_um\tafter_um\tpins\n")
            for name in new:
                channel.write(f"{name}\tnew\t\t{um(after[name].length, after_units):.3f}\t{len(after[name].pins)}\n")
            changed_names = set(changed)
            for name in kept:
                kind = "changed" if name in changed_names else "kept"
                channel.write(f"{name}\t{kind}\t{um(before[name].length, before_units):.3f}\t"
                              f"{um(after[name].length, after_units):.3f}\t{len(after[name].pins)}\n")
            for name in removed:
                channel.write(f"{name}\tremoved\t{um(before[name].length, before_units):.3f}\t\t"
                              f"{len(before[name].pins)}\n")

    # Two counts of rerouted nets: nets of the second DEF whose paths differ
    # in the order written, and nets of either DEF whose paths differ as a set
    in_order = len(new) + len(changed)
    as_set = len(new) + len(changed) - len(reordered) + len(removed)
    print(f"wire_compare: nets rerouted: {in_order} among the nets after (new nets, kept nets whose "
          f"paths changed in the order written), {as_set} among the nets of either DEF "
          f"(paths compared in any order, removed nets included)")

    growth = total_after - total_before
    share = 100 * growth / total_before if total_before else 0.0
    print(f"wire_compare: {total_before:,.3f} um before, {total_after:,.3f} um after, "
          f"{growth:+,.3f} um ({share:+.1f}%)")


if __name__ == "__main__":
    main()
