#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_layout.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib

# Targets of the Proxima-RRQ statement of work
UTILIZATION = 0.53
ASPECT = 2.0
CORE = (238.14, 119.34)
DIE_AREA = 29983.0
CHAINS = 8
CONFIG_CHAIN = 7
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Pin edges by prefix
EDGES = [
    ("axi_", "west", None),
    ("cxl_", "east", None),
    ("mem_req_", "north", "lookup_region"),
    ("mem_rsp_", "north", "data_region"),
    ("reg_", "south", "corner_region"),
    ("scan_", "south", "corner_region"),
    ("clk", "south", "corner_region"),
    ("cfg_clk", "south", "corner_region"),
    ("rst_n", "south", "corner_region"),
    ("cfg_rst_n", "south", "corner_region"),
]


def fail(faults, text):
    faults.append(text)
    print(f"check_layout: FAIL {text}")


# ======================================================================
# Readers
# ======================================================================

def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins_x": [], "class": ""}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] == "":
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None and words[1] != "SIGNAL;" and words[1] != "SIGNAL":
                pin = None
            elif words[0] == "RECT" and pin is not None:
                masters[name]["pins_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": {}, "net_layers": set()}
    section = None
    item = ""
    unit = 1000.0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[2]) / unit, float(words[3]) / unit,
                                 float(words[6]) / unit, float(words[7]) / unit]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]) / unit, float(words[4]) / unit,
                                       int(words[7]), float(words[11]) / unit))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        item += " " + line.strip()
        if not item.rstrip().endswith(";"):
            continue
        text, item = item.strip(), ""
        if not text.startswith("-"):
            continue
        parts = text.split()
        name = parts[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                design["components"][name] = (parts[2], float(match.group(2)) / unit,
                                              float(match.group(3)) / unit, match.group(4))
            else:
                design["components"][name] = (parts[2], None, None, None)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][name] = (layer.group(1) if layer else None,
                                    float(place.group(2)) / unit if place else None,
                                    float(place.group(3)) / unit if place else None)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            design.setdefault("directions", {})[name] = direction.group(1) if direction else None
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                design["net_layers"].add(layer)
        elif section == "SPECIALNETS":
            design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
    return design


# ======================================================================
# Checks
# ======================================================================

def check_outline(faults, settings, design, floorplan):
    # Outline fixed at RTL freeze
    for variable, size in zip(["FP_CORE_WIDTH", "FP_CORE_HEIGHT"], CORE):
        if abs(float(settings[variable]) - size) > 1e-6:
            fail(faults, f"{variable} is {settings[variable]}, the frozen core is {CORE[0]} x {CORE[1]} um")

    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + 0.27
    core = floorplan["core"]
    if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
        fail(faults, f"rows ({x0}, {y0}, {x1}, {y1}) leave the core {core}")
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        fail(faults, f"core {width:.2f} x {height:.2f} um has aspect {aspect:.3f}, target {ASPECT}")
    die = floorplan.get("die", [0, 0, 0, 0])
    if die == [0, 0, 0, 0]:
        fail(faults, "the floorplan record has no die")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if die_area > DIE_AREA:
        fail(faults, f"die area {die_area:.1f} um2 above the frozen {DIE_AREA} um2")

    # A netlist change after the freeze moves the utilization a little
    utilization = (floorplan["cell_area"] + floorplan["macro_area"]) / (width * height)
    if abs(utilization - UTILIZATION) > 0.02:
        fail(faults, f"starting utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}%")
    print(f"check_layout: core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, "
          f"starting utilization {100 * utilization:.2f}%")


def placed_box(masters, component):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(faults, settings, design, masters):
    halo = float(settings["FP_HALO"])
    macros = {name: c for name, c in design["components"].items() if masters[c[0]]["class"] == "BLOCK"}
    boxes = {name: placed_box(masters, c) for name, c in macros.items()}

    # Pins facing their logic
    def pin_side(name):
        master, _, _, orient = macros[name]
        width = masters[master]["size"][0]
        pins_x = masters[master]["pins_x"]
        west = sum(pins_x) / len(pins_x) < width / 2
        if orient in ("FN", "S"):
            west = not west
        return "west" if west else "east"

    def matching(pattern):
        return sorted(name for name in macros if re.fullmatch(pattern.replace("*", ".*"), name))

    data = matching(settings["FP_DATA_PATTERN"])
    bias = matching(settings["FP_BIAS_PATTERN"])
    tag = matching(settings["FP_TAG_PATTERN"])
    if len(data) != 9 or len(bias) != 1 or len(tag) != 1:
        fail(faults, f"macros found: {len(data)} data, {len(bias)} bias, {len(tag)} tag")
        return
    for name in data:
        if pin_side(name) != "west":
            fail(faults, f"{name} faces its pins {pin_side(name)}, away from the decode side")
    bias_box, tag_box = boxes[bias[0]], boxes[tag[0]]
    toward_tag = "east" if tag_box[0] > bias_box[2] else "west"
    toward_bias = "west" if toward_tag == "east" else "east"
    if pin_side(bias[0]) != toward_tag:
        fail(faults, f"{bias[0]} faces its pins {pin_side(bias[0])}, not toward the lookup channel")
    if pin_side(tag[0]) != toward_bias:
        fail(faults, f"{tag[0]} faces its pins {pin_side(tag[0])}, not toward the lookup channel")
    for name in bias + tag:
        if abs(boxes[name][1] - min(row[1] for row in design["rows"])) > halo + 0.27:
            fail(faults, f"{name} does not stand on the south edge")

    # Halos
    # No cell overlaps a macro's halo.
    intrusions = 0
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        x0, y0, x1, y1 = placed_box(masters, component)
        for box in boxes.values():
            if x0 < box[2] + halo - 1e-3 and box[0] - halo + 1e-3 < x1 and \
               y0 < box[3] + halo - 1e-3 and box[1] - halo + 1e-3 < y1:
                intrusions += 1
                if intrusions <= 5:
                    print(f"check_layout: {name} lies within {halo} um of a macro")
    if intrusions:
        fail(faults, f"{intrusions} cells inside macro halos")
    print(f"check_layout: {len(macros)} macros, data pins west, lookup pins facing each other, halos clear")


def check_pins(faults, design, floorplan):
    die = design["die"]
    wrong = 0
    for name, (layer, x, y) in design["pins"].items():
        for prefix, edge, region in EDGES:
            if not (name == prefix or (prefix.endswith("_") and name.startswith(prefix))):
                continue
            side = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1,
                    "south": abs(y - die[1]) < 1, "north": abs(y - die[3]) < 1}[edge]
            inside = region is None or floorplan[region][0] - 1 <= x <= floorplan[region][1] + 1
            if not (side and inside):
                wrong += 1
                if wrong <= 5:
                    print(f"check_layout: pin {name} at ({x}, {y}) is not on the {edge} edge"
                          f"{' in the ' + region if region else ''}")
            break
    if wrong:
        fail(faults, f"{wrong} pins off their edge")
    print(f"check_layout: {len(design['pins'])} pins on their edges")


def check_layers(faults, settings, design, limits):
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    for variable in ("ROUTE_SIGNAL_LAYERS", "ROUTE_CLOCK_LAYERS"):
        low, high = settings[variable].split("-")
        if LAYERS.index(high) > LAYERS.index(top) or LAYERS.index(low) < 0:
            fail(faults, f"{variable} {settings[variable]} reaches above {top}")
    for name, (layer, _, _) in design["pins"].items():
        if name in ("VDD", "VSS"):
            if layer != supply_top:
                fail(faults, f"supply pin {name} on {layer}, not {supply_top}")
        elif layer is None or LAYERS.index(layer) > LAYERS.index(top):
            fail(faults, f"signal pin {name} on {layer}, above {top}")
    for layer in design["net_layers"]:
        if LAYERS.index(layer) > LAYERS.index(top):
            fail(faults, f"signal wiring on {layer}, above {top}")
    for name in ("VDD", "VSS"):
        layers = design["special_layers"].get(name, set())
        if not {"M8", "M9"} <= layers:
            fail(faults, f"{name} has no M8 and M9 mesh ({sorted(layers)})")
    print(f"check_layout: signals {settings['ROUTE_SIGNAL_LAYERS']}, clocks {settings['ROUTE_CLOCK_LAYERS']}, "
          f"supply pins on {supply_top}")


def check_chains(faults, settings, design):
    if int(settings["SCAN_CHAINS"]) != CHAINS:
        fail(faults, f"SCAN_CHAINS is {settings['SCAN_CHAINS']}, the target is {CHAINS}")
    components = design["components"]
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net

    buffers = ("BUF", "HB")

    def driver_of(net):
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if design["directions"].get(pin) == "INPUT":
                    return ("PIN", pin)
            elif pin in ("Y", "GCLK") or (pin == "QN" and components[inst][0].startswith("SDF")):
                return (inst, pin)
        return None

    def clock_of(inst):
        net = drivers.get((inst, "CLK"))
        for _ in range(64):
            source = driver_of(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            net = drivers.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    # Scan path from a net, through buffers: the SI pins and ports it reaches
    def reach(net):
        flops_found, ports_found, nets, visited = [], [], [net], set()
        while nets:
            current = nets.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports_found.append(pin)
                elif pin == "SI" and inst in flops:
                    flops_found.append(inst)
                elif pin == "A" and components[inst][0].startswith(buffers):
                    nets.append(drivers.get((inst, "Y")))
                elif pin == "A" and inst.startswith("scan_out_gate"):
                    # output gate, open while scan_en is high
                    nets.append(drivers.get((inst, "Y")))
        return flops_found, ports_found

    # Spare flops stay off the chains until an ECO takes one into use
    flops = {name for name, c in components.items() if c[0].startswith("SDF") and not name.startswith("spare_")}
    seen = set()
    for chain in range(CHAINS):
        net = drivers.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while True:
            following, ports = reach(net)
            if len(following) > 1:
                fail(faults, f"chain {chain} forks after {len(order)} flops")
                break
            if not following:
                if f"scan_out[{chain}]" not in ports:
                    fail(faults, f"chain {chain} breaks after {len(order)} flops")
                break
            inst = following[0]
            if inst in seen:
                fail(faults, f"chain {chain} meets {inst} a second time")
                break
            seen.add(inst)
            order.append(inst)
            net = drivers.get((inst, "QN"))
        if not order:
            fail(faults, f"chain {chain} holds no flop")
            continue
        wanted = settings["SCAN_CONFIG_CLOCK"] if chain == CONFIG_CHAIN else settings["SCAN_CORE_CLOCK"]
        strays = [inst for inst in order if clock_of(inst) != wanted]
        if strays:
            fail(faults, f"chain {chain} holds {len(strays)} flops not clocked by {wanted}, such as {strays[0]}")
        if "stage1_q" in order[-1]:
            fail(faults, f"chain {chain} ends on synchronizer first stage {order[-1]}")
        print(f"check_layout: chain {chain}: {len(order)} flops in {wanted}")
    if seen != flops:
        fail(faults, f"{len(flops - seen)} scan flops are on no chain")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    floorplan = json.load(open(args.floorplan))
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)

    check_outline(faults, settings, design, floorplan)
    check_macros(faults, settings, design, masters)
    check_pins(faults, design, floorplan)
    check_layers(faults, settings, design, limits)
    check_chains(faults, settings, design)

    if faults:
        print(f"check_layout: FAIL, {len(faults)} faults")
        return 1
    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
