#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco3_map.py
# Metal-only patch mapped onto the spare cells
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FAMILIES = {
    "INVx1": "INV", "INVx2": "INV", "BUFx2": "BUF", "NAND2xp5": "NAND2", "NAND2x1": "NAND2",
    "NOR2xp67": "NOR2", "NOR2x1": "NOR2", "AND2x2": "AND2", "OR2x2": "OR2", "XOR2xp5": "XOR2",
    "AOI22xp5": "AOI22", "SDFHx1": "FLOP", "TIELOx1": "TIE",
}
INPUTS = {
    "INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"],
    "OR2": ["A", "B"], "XOR2": ["A", "B"], "AOI22": ["A1", "A2", "B1", "B2"], "FLOP": ["D"],
}
OUTPUTS = {"INV": "Y", "BUF": "Y", "NAND2": "Y", "NOR2": "Y", "AND2": "Y", "OR2": "Y", "XOR2": "Y",
           "AOI22": "Y", "FLOP": "QN"}
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}


def fail(text):
    print(f"eco3_map: FAIL {text}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================

def read_def(path):
    cells = {}
    rows = []
    units = None
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4])))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components" and line.lstrip().startswith("- "):
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not found:
                    fail(f"{path}: unparsed component line: {line.strip()[:80]}")
                name = found.group(1).replace("\\", "")
                cells[name] = (found.group(2), int(found.group(3)), int(found.group(4)))
    if units is None or not rows or not cells:
        fail(f"{path}: no units, rows or components")
    core = (min(x for x, _ in rows), min(y for _, y in rows), max(x for x, _ in rows), max(y for _, y in rows))
    return units, core, {name: (master, x / units, y / units) for name, (master, x, y) in cells.items()}


def read_netlist(path):
    text = Path(path).read_text()
    pins = {}
    loads = defaultdict(list)
    drivers = {}
    for found in re.finditer(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", text, re.S):
        master, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        pins[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not pins:
        fail(f"{path}: no instance")
    return pins, loads, drivers


def read_patch(path):
    entries = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        kind = fields[0]
        if kind == "flop" and len(fields) >= 5:
            connections = dict(field.split("=", 1) for field in fields[4:])
            near = connections.pop("near", None)
            entries.append({"kind": "flop", "name": fields[1], "clock": fields[2], "register": fields[3],
                            "function": "FLOP", "pins": connections, "near": near, "line": number})
        elif kind == "gate" and len(fields) >= 4:
            connections = dict(field.split("=", 1) for field in fields[3:])
            near = connections.pop("near", None)
            if fields[2] not in INPUTS:
                fail(f"{path}:{number}: unknown function {fields[2]}")
            entries.append({"kind": "gate", "name": fields[1], "function": fields[2], "pins": connections,
                            "near": near, "line": number})
        elif kind == "rewire" and len(fields) == 4:
            entries.append({"kind": "rewire", "instance": fields[1], "pin": fields[2], "net": fields[3],
                            "line": number})
        else:
            fail(f"{path}:{number}: unparsed line: {raw.strip()}")
    return entries


# ======================================================================
# Mapping
# ======================================================================

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--leaf-fanout", type=int, default=31)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--held-nets", required=True)
    args = parser.parse_args()

    units, core, cells = read_def(args.def_path)
    pins, loads, drivers = read_netlist(args.netlist)
    entries = read_patch(args.patch)

    def where(instance):
        if instance not in cells:
            fail(f"instance {instance} has no place in the DEF")
        _, x, y = cells[instance]
        return (x, y)

    def region(point):
        columns, rows = 6, 3
        width = (core[2] - core[0]) / units / columns
        height = (core[3] - core[1]) / units / rows
        column = min(columns - 1, max(0, int((point[0] - core[0] / units) / width)))
        row = min(rows - 1, max(0, int((point[1] - core[1] / units) / height)))
        return f"r{row}c{column}"

    # Spares by function
    free = defaultdict(list)
    for name, (master, x, y) in cells.items():
        if not name.startswith("spare_g"):
            continue
        family = FAMILIES.get(master.split("_ASAP7")[0])
        if family is None:
            fail(f"spare {name} of master {master} has no function")
        free[family].append(name)
    if not free:
        fail("no spare cell in the DEF")
    spares_before = {family: len(names) for family, names in free.items()}

    def instance(name):
        if name in cells:
            return name
        found = [other for other in cells if other.startswith(name + "$")]
        if len(found) != 1:
            fail(f"{name} names {len(found)} instances")
        return found[0]

    # Every net that the patch names must exist or be new. A pin may name
    # several nets of the same function, split by |: the one whose driver
    # is nearest to the mapped cell, with fanout left, is taken.
    new_nets = set()
    for entry in entries:
        connections = entry["pins"] if entry["kind"] != "rewire" else {entry["pin"]: entry["net"]}
        for pin, value in connections.items():
            for net in value.split("|"):
                if net.startswith("eco3_"):
                    new_nets.add(net)
                elif net not in drivers and net not in loads:
                    fail(f"line {entry['line']}: net {net} is not in the released netlist")
        if entry["kind"] == "rewire":
            if entry["instance"] not in pins or entry["pin"] not in pins[entry["instance"]][1]:
                fail(f"line {entry['line']}: {entry['instance']}/{entry['pin']} is not in the released netlist")

    leaves = {}
    for net, sinks in loads.items():
        found = re.match(r"^clknet_leaf_\d+_(clk|cfg_clk)$", net)
        if found:
            leaves[net] = (found.group(1), sinks)
    used_leaves = defaultdict(int)

    def leaf_choices(point, domain):
        choices = []
        for net, (leaf_domain, sinks) in leaves.items():
            if leaf_domain != domain or len(sinks) + used_leaves[net] + 1 > args.leaf_fanout:
                continue
            choices.append((min(distance(point, where(sink)) for sink, _ in sinks), net))
        if not choices:
            fail(f"no {domain} leaf below fanout {args.leaf_fanout}")
        return min(choices)

    # Positions known so far: existing cells, and mapped patch cells by net
    mapped = {}
    net_points = defaultdict(list)
    added_loads = defaultdict(int)

    def existing_points(net, pin_is_input):
        # An input of the patch sits near the driver, an output near its loads
        points = []
        if pin_is_input and net in drivers and drivers[net][0] in cells:
            points.append(where(drivers[net][0]))
        elif not pin_is_input:
            points += [where(load) for load, _ in loads.get(net, []) if load in cells]
        return points

    for entry in entries:
        if entry["kind"] == "rewire":
            net_points[entry["net"]].append(where(entry["instance"]))

    by_name = {entry["name"]: entry for entry in entries if entry["kind"] != "rewire"}

    # near= names an existing instance, a patch cell (once it is mapped) or
    # a point x,y in um, such as a repeater's place on a long route
    def anchor(entry):
        near = entry.get("near")
        if near:
            if re.match(r"^[0-9.]+,[0-9.]+$", near):
                x, y = near.split(",")
                return (float(x), float(y))
            if near in by_name:
                return where(mapped[near][0]) if near in mapped else None
            return where(instance(near))
        points = []
        output = OUTPUTS[entry["function"]]
        for pin, value in entry["pins"].items():
            for net in value.split("|"):
                if net.startswith("eco3_"):
                    points += net_points.get(net, [])
                else:
                    points += existing_points(net, pin != output)
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def cost(entry, spare, point):
        value = distance(where(spare), point)
        if entry["kind"] == "flop":
            value += 2 * leaf_choices(where(spare), entry["clock"])[0]
        return value

    # Flip-flops first, those of the sparse cfg_clk tree ahead, near the
    # registers that they join and their clock; then the gates whose
    # neighbours are all known
    cells_to_map = [entry for entry in entries if entry["kind"] != "rewire"]
    while cells_to_map:
        best = None
        for entry in cells_to_map:
            point = anchor(entry)
            if point is None:
                continue
            known = sum(1 for pin, value in entry["pins"].items()
                        if any(not net.startswith("eco3_") or net_points.get(net) for net in value.split("|")))
            unknown = len(entry["pins"]) - known
            key = (entry["kind"] != "flop", entry.get("clock") != "cfg_clk", entry.get("near") is None,
                   unknown, -known, entry["line"])
            if best is None or key < best[0]:
                best = (key, entry, point)
        if best is None:
            fail("patch cells with no connection to a placed cell: "
                 + " ".join(entry["name"] for entry in cells_to_map))
        _, entry, point = best
        family = entry["function"]
        candidates = sorted(free[family], key=lambda name: (cost(entry, name, point), name))
        if not candidates:
            fail(f"no free spare {family} left for {entry['name']}: the change is not metal-only")
        spare = candidates[0]
        free[family].remove(spare)
        mapped[entry["name"]] = (spare, point)
        here = where(spare)
        for pin, value in list(entry["pins"].items()):
            options = value.split("|")
            if len(options) > 1:
                usable = [net for net in options
                          if len(loads.get(net, [])) + added_loads[net] + 1 < 32 and drivers.get(net, ("", ""))[0] in cells]
                if not usable:
                    fail(f"{entry['name']}/{pin}: every net of {value} is at the fanout limit")
                # Nearest driver, with the patch's loads spread: each load
                # already added counts as 25 um more
                value = min(usable, key=lambda net: (distance(here, where(drivers[net][0])) + 25 * added_loads[net], net))
                entry["pins"][pin] = value
            if pin != OUTPUTS[family]:
                added_loads[value] += 1
            if value.startswith("eco3_"):
                net_points[value].append(here)
        cells_to_map.remove(entry)

    # ==================================================================
    # Clock leaves, scan links and scan enables of the new flip-flops
    # ==================================================================

    def clock_leaf_of(instance):
        master, connections = pins.get(instance, (None, {}))
        return connections.get("CLK")

    operations = []
    flop_notes = {}
    linked = set()
    for entry in entries:
        if entry["kind"] != "flop":
            continue
        spare, _ = mapped[entry["name"]]
        here = where(spare)
        leaf_distance, leaf = leaf_choices(here, entry["clock"])
        used_leaves[leaf] += 1

        # Scan link: a chain link A -> B of the same clock whose flops share
        # the spare's leaf if any does, with the least added wire
        links = []
        for net, sinks in loads.items():
            driver = drivers.get(net)
            if driver is None or driver[1] != "QN":
                continue
            first = driver[0]
            for sink, pin in sinks:
                if pin != "SI" or sink.startswith("spare_g") or first in linked or sink in linked:
                    continue
                first_leaf, second_leaf = clock_leaf_of(first), clock_leaf_of(sink)
                if first_leaf not in leaves or second_leaf not in leaves:
                    continue
                if leaves[first_leaf][0] != entry["clock"] or leaves[second_leaf][0] != entry["clock"]:
                    continue
                shared = (first_leaf == leaf) + (second_leaf == leaf)
                added = distance(where(first), here) + distance(here, where(sink)) - distance(where(first), where(sink))
                links.append((-shared, added, first, sink, net))
        if not links:
            fail(f"no scan link of {entry['clock']} for {entry['name']}")
        links.sort()
        shared, added, first, second, link_net = links[0]
        linked.update([first, second])
        scan_enable = pins[second][1]["SE"]
        entry["pins"]["SI"] = link_net
        entry["pins"]["SE"] = scan_enable
        entry["pins"]["CLK"] = leaf
        flop_notes[entry["name"]] = {
            "leaf": leaf, "leaf_sinks": len(leaves[leaf][1]) + used_leaves[leaf], "leaf_distance": leaf_distance,
            "scan_from": first, "scan_to": second, "scan_added": added, "shared_leaf": -shared,
            "scan_enable": scan_enable, "link_from": distance(where(first), here), "link_to": distance(here, where(second)),
        }
        operations.append(("connect", second, "SI", entry["pins"]["QN"]))

    # ==================================================================
    # Operations, nets and reports
    # ==================================================================

    touched = set()
    lines = []
    gained = defaultdict(list)
    lost = set()

    def connect(instance, pin, net, old):
        lines.append(f"connect {instance} {pin} {net}")
        touched.add(net)
        gained[net].append(f"{instance}/{pin}")
        if old is not None and old != net:
            touched.add(old)
            lost.add(old)

    for entry in entries:
        if entry["kind"] == "rewire":
            connect(entry["instance"], entry["pin"], entry["net"], pins[entry["instance"]][1][entry["pin"]])
            continue
        spare, _ = mapped[entry["name"]]
        spare_master, spare_connections = pins[spare]
        for pin, net in entry["pins"].items():
            connect(spare, pin, net, spare_connections.get(pin))
    for _, instance, pin, net in operations:
        connect(instance, pin, net, pins[instance][1][pin])

    # Nets of the held route: a new net is routed, and a released one is
    # routed on from its released wiring. A clock leaf keeps every old wire
    # and takes the new flops' branch grafted onto one of its sinks.
    held = []
    for net in sorted(touched):
        if net.startswith("eco3_"):
            held.append(net)
        elif net in leaves and net not in lost:
            held.append(f"{net} graft " + " ".join(sorted(gained[net])))
        else:
            held.append(f"{net} keep")
    Path(args.held_nets).write_text("# Generated by flow/eco3_map.py from flow/eco3_patch.txt; do not edit\n"
                                    + "\n".join(held) + "\n")
    header = "# Generated by flow/eco3_map.py from flow/eco3_patch.txt; do not edit"
    Path(args.out).write_text(header + "\n" + "\n".join(lines) + "\n")
    Path(args.nets).write_text("\n".join(sorted(touched)) + "\n")
    Path(args.registers).write_text(
        "\n".join(f"{mapped[entry['name']][0]} {entry['register']}" for entry in entries if entry["kind"] == "flop")
        + "\n")

    report = ["# Spare map of the metal-only ECO (generated by flow/eco3_map.py)", ""]
    report.append(f"{'patch cell':<20} {'function':<8} {'spare':<26} {'region':<7} {'anchor um':>9} "
                  f"{'farthest pin um':>15}")
    for entry in entries:
        if entry["kind"] == "rewire":
            continue
        spare, point = mapped[entry["name"]]
        here = where(spare)
        farthest = 0.0
        for pin, net in entry["pins"].items():
            if pin in ("SI", "SE", "CLK"):
                continue
            for other in [d for d in [drivers.get(net)] if d] + loads.get(net, []):
                if other[0] in cells and other[0] != spare:
                    farthest = max(farthest, distance(here, where(other[0])))
            for other_entry in entries:
                if other_entry["kind"] != "rewire" and other_entry is not entry and net in other_entry["pins"].values():
                    farthest = max(farthest, distance(here, where(mapped[other_entry["name"]][0])))
        report.append(f"{entry['name']:<20} {entry['function']:<8} {spare:<26} {region(here):<7} "
                      f"{distance(here, point):9.1f} {farthest:15.1f}")
    report += ["", "Clock leaves and scan links of the new flip-flops", ""]
    report.append(f"{'flop':<16} {'leaf':<24} {'sinks':>5} {'to sink um':>10} {'scan from':<40} "
                  f"{'scan to':<40} {'shared':>6} {'in um':>6} {'out um':>6}")
    for name, note in flop_notes.items():
        report.append(f"{name:<16} {note['leaf']:<24} {note['leaf_sinks']:5d} {note['leaf_distance']:10.1f} "
                      f"{note['scan_from']:<40} {note['scan_to']:<40} {note['shared_leaf']:6d} "
                      f"{note['link_from']:6.1f} {note['link_to']:6.1f}")
    used = defaultdict(lambda: defaultdict(int))
    left = defaultdict(lambda: defaultdict(int))
    for family, names in free.items():
        for name in names:
            left[region(where(name))][family] += 1
    for entry in entries:
        if entry["kind"] != "rewire":
            used[region(where(mapped[entry["name"]][0]))][entry["function"]] += 1
    report += ["", "Spares used and left by region", ""]
    families = sorted(spares_before)
    report.append(f"{'region':<7} " + " ".join(f"{family:>11}" for family in families))
    for name in sorted(set(used) | set(left)):
        report.append(f"{name:<7} " + " ".join(f"{used[name][family]:>5}/{left[name][family]:<5}" for family in families))
    report.append("")
    report.append(f"used/left in all: " + ", ".join(
        f"{family} {spares_before[family] - len(free[family])}/{len(free[family])}" for family in families))
    report.append(f"nets whose pins change: {len(touched)}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"eco3_map: {sum(1 for e in entries if e['kind'] == 'gate')} gates and "
          f"{sum(1 for e in entries if e['kind'] == 'flop')} flops mapped, {len(touched)} nets change")


if __name__ == "__main__":
    main()
