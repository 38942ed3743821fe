#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco2_patch.py
# Functional patch from two synthesized netlists
# ----------------------------------------------------------------------
"""Two steps. cut: copies of the synthesized release RTL and new RTL in
which each register that the other lacks becomes a free input, so that the
equivalence run can pair every register by name and list the compare
points that differ. patch: the new netlist's cones of those points, and of
the added registers, as a patch against the released layout's netlist.
Register names match; gate and net names do not."""
import argparse
import re
import sys
from pathlib import Path

sys.setrecursionlimit(100000)


def fail(text):
    print(f"eco2_patch: FAIL {text}")
    sys.exit(1)


# ======================================================================
# Libraries
# ======================================================================

def read_directions(lefs):
    directions = {}
    for path in lefs:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# ======================================================================
# Netlists
# ======================================================================

def split_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text else text[1:]
    return text


def expand(expression, widths):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.split(r",(?![^{]*\})", expression[1:-1]):
            bits += expand(part, widths)
        return bits
    match = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if match:
        return [f"const{bit}" for bit in match.group(2)]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def read_netlist(path, directions):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = split_name(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    ports[name] = kind
            continue
        if words[0] == "endmodule":
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), split_name(match.group(2)), match.group(3)
        if master not in directions:
            fail(f"{path}: {name} is of {master}, which no LEF describes")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            bits = expand(expression, widths)
            if len(bits) == 1 and pin in directions[master]:
                pins[pin] = bits[0]
                continue
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        for pin in pins:
            if pin not in directions[master]:
                fail(f"{path}: {name} ({master}) has no pin {pin}")
        cells[name] = (master, pins)
    bits = {}
    for name, kind in ports.items():
        for bit in expand(name, widths):
            bits[bit] = kind
    return bits, cells


# ======================================================================
# Kinds of cells
# ======================================================================

def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_gate_clock(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fake")


def register_base(name):
    match = re.fullmatch(r"(.*?)\$_[A-Z0-9_]+_", name)
    return match.group(1) if match else name


class Design:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path, directions)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if is_flop(master):
                base = register_base(name)
                if base in self.registers:
                    fail(f"{path}: two registers named {base}")
                self.registers[base] = name

    # A cone ends at a register, clock gate or macro output, or a port
    def boundary(self, net):
        if net in ("const0", "const1"):
            return ("C", net)
        if net in self.ports and self.ports[net] == "input":
            return ("P", net)
        if net not in self.driver:
            return ("U", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_flop(master):
            return ("R", register_base(name), pin)
        if is_gate_clock(master) or is_macro(master):
            return ("B", name, pin)
        return None

    # Compare points: register and clock gate data inputs, macro inputs,
    # outputs; clock pins aside
    def points(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if is_flop(master):
                for pin in pins:
                    if pin in ("D",):
                        points[("R", register_base(name), pin)] = pins[pin]
            elif is_gate_clock(master):
                for pin in ("ENA", "SE"):
                    if pin in pins:
                        points[("B", name, pin)] = pins[pin]
            elif is_macro(master):
                for pin, net in pins.items():
                    if self.directions[master][pin] != "OUTPUT" and pin != "clk":
                        points[("B", name, pin)] = net
        for bit, kind in self.ports.items():
            if kind == "output" and not bit.startswith("scan_out"):
                points[("O", bit)] = bit
        return points

    # Source of a register's clock: the clock gate or port behind buffers
    def clock_source(self, name):
        master, pins = self.cells[name]
        net = pins.get("CLK")
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            if net in self.ports:
                return ("P", net)
            if net not in self.driver:
                return ("U", net)
            driver, pin = self.driver[net]
            driver_master, driver_pins = self.cells[driver]
            if is_gate_clock(driver_master):
                return ("B", driver)
            inputs = [n for p, n in driver_pins.items() if self.directions[driver_master][p] != "OUTPUT"]
            if len(inputs) != 1:
                return ("X", driver)
            net = inputs[0]
        return ("X", net)


# ======================================================================
# Patch
# ======================================================================

def cut(args, directions):
    before = Design(args.before, directions)
    after = Design(args.after, directions)
    texts = {}
    ports = []
    for key, design, other, path in (("before", before, after, args.before), ("after", after, before, args.after)):
        text = Path(path).read_text()
        free = sorted(set(design.registers) - set(other.registers))
        for base in free:
            name = design.registers[base]
            master, pins = design.cells[name]
            pattern = re.compile(r"\n\s*" + re.escape(master) + r"\s+" + re.escape("\\" + name) + r"\s*\([^;]*;")
            buffers = []
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT" and net in design.loads:
                    port = f"eco_free_{len(ports)}"
                    ports.append(port)
                    buffers.append(f"  BUFx2_ASAP7_75t_R {port}_buffer (.A({port}), .Y({escape(net)}));")
            text, count = pattern.subn("\n" + "\n".join(buffers), text, count=1)
            if count != 1:
                fail(f"{path}: register {name} not found for the cut")
        texts[key] = text
        print(f"eco2_patch: cut {path}: {len(free)} registers without partner made free inputs")

    # Every free input is a port of both copies
    for key, out in (("before", args.before_out), ("after", args.after_out)):
        text = texts[key]
        if ports:
            header = re.search(r"module\s+\w+\s*\(", text)
            text = text[:header.end()] + " ".join(port + "," for port in ports) + " " + text[header.end():]
            semicolon = text.index(";", header.end())
            text = text[:semicolon + 1] + "".join(f"\n  input {port};" for port in ports) + text[semicolon + 1:]
        Path(out).write_text(text)


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else "\\" + net + " "


# Points that differ, one a line: data REGISTER, pin INSTANCE PIN or
# output PORT
def read_points(path, after):
    points = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "data" and len(words) == 2:
            name = words[1]
            if name in after.cells and is_gate_clock(after.cells[name][0]):
                points.add(("B", name, "ENA"))
            elif name in after.cells and is_flop(after.cells[name][0]):
                points.add(("R", register_base(name), "D"))
            elif name.startswith("eco_free_"):
                continue
            else:
                fail(f"{path}: {name} is no register or clock gate of the new netlist")
        elif words[0] == "pin" and len(words) == 3:
            if words[1] not in after.cells:
                fail(f"{path}: {words[1]} is not in the new netlist")
            points.add(("B", words[1], words[2]))
        elif words[0] == "output" and len(words) == 2:
            if words[1] not in after.ports:
                fail(f"{path}: {words[1]} is no port of the new netlist")
            points.add(("O", words[1]))
        else:
            fail(f"{path}: unparsed line: {line}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cut", "patch"])
    parser.add_argument("--before", required=True, help="synthesized release RTL")
    parser.add_argument("--after", required=True, help="synthesized new RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before-out")
    parser.add_argument("--after-out")
    parser.add_argument("--points", help="compare points that differ")
    parser.add_argument("--layout", help="netlist of the released layout")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out")
    parser.add_argument("--report")
    args = parser.parse_args()
    directions = read_directions(args.lef)
    if args.step == "cut":
        if not args.before_out or not args.after_out:
            fail("cut needs --before-out and --after-out")
        cut(args, directions)
        return
    if not (args.points and args.layout and args.out and args.report):
        fail("patch needs --points, --layout, --out and --report")
    patch(args, directions)


def patch(args, directions):
    before = Design(args.before, directions)
    after = Design(args.after, directions)
    layout = Design(args.layout, directions)

    points_before = before.points()
    points_after = after.points()
    differing = read_points(args.points, after)
    for point in differing:
        if point not in points_after:
            fail(f"{' '.join(point)} is no compare point of the new netlist")
    changed = sorted(point for point in points_after
                     if point in differing or point not in points_before)
    removed_points = sorted(set(points_before) - set(points_after))

    added_registers = sorted(set(after.registers) - set(before.registers))
    removed_registers = sorted(set(before.registers) - set(after.registers))
    clock_moved = []
    for base in sorted(set(after.registers) & set(before.registers)):
        source_after = after.clock_source(after.registers[base])
        source_before = before.clock_source(before.registers[base])
        if source_after != source_before:
            clock_moved.append(base)

    # Names in the layout
    for base in set(after.registers) & set(before.registers):
        if base not in layout.registers:
            fail(f"register {base} is not in the layout")
    for base in removed_registers:
        if base not in layout.registers:
            fail(f"removed register {base} is not in the layout")
    for name, (master, pins) in after.cells.items():
        if (is_gate_clock(master) or is_macro(master)) and name not in layout.cells:
            fail(f"{name} ({master}) is not in the layout")

    # Cone gates of the changed points, copied under new names
    gates = {}
    nets = {}

    def reference(net):
        end = after.boundary(net)
        if end is None:
            copy(net)
            return ["n", nets[net]]
        if end[0] == "C":
            return ["c", end[1][-1]]
        if end[0] == "P":
            return ["p", end[1]]
        if end[0] == "U":
            fail(f"net {net} of the new netlist has no driver")
        if end[0] == "R":
            if end[1] in added_registers:
                return ["n", register_net(end[1], end[2])]
            return ["q", layout.registers[end[1]], end[2]]
        return ["q", end[1], end[2]]

    def register_net(base, pin):
        key = (base, pin)
        if key not in nets:
            nets[key] = f"{args.prefix}net_{len(nets)}"
        return nets[key]

    def copy(net):
        if net in nets:
            return
        name, pin = after.driver[net]
        nets[net] = f"{args.prefix}net_{len(nets)}"
        master, pins = after.cells[name]
        gate = f"{args.prefix}gate_{len(gates)}"
        gates[gate] = {"master": master, "from": name, "pins": {}}
        connections = {}
        for other_pin, other_net in pins.items():
            if directions[master][other_pin] == "OUTPUT":
                if other_net not in nets:
                    nets[other_net] = f"{args.prefix}net_{len(nets)}"
                connections[other_pin] = ["n", nets[other_net]]
        for other_pin, other_net in pins.items():
            if directions[master][other_pin] != "OUTPUT":
                connections[other_pin] = reference(other_net)
        gates[gate]["pins"] = connections

    sinks = []
    for point in changed:
        net = points_after[point]
        if point[0] == "R":
            if point[1] in added_registers:
                continue
            sinks.append({"inst": layout.registers[point[1]], "pin": point[2], "net": reference(net)})
        elif point[0] == "B":
            sinks.append({"inst": point[1], "pin": point[2], "net": reference(net)})
        else:
            sinks.append({"port": point[1], "net": reference(net)})

    registers = []
    for base in added_registers:
        name = after.registers[base]
        master, pins = after.cells[name]
        source = after.clock_source(name)
        peers = [layout.registers[other] for other in sorted(after.registers)
                 if other in layout.registers and after.clock_source(after.registers[other]) == source]
        if not peers:
            fail(f"no register of the layout shares the clock of {name} ({source})")
        outputs = {pin: ["n", register_net(base, pin)] for pin in pins if directions[master][pin] == "OUTPUT"}
        registers.append({"name": name, "master": master, "d": reference(pins["D"]),
                          "outputs": outputs, "clock_peers": peers})

    moved = []
    for base in clock_moved:
        name = after.registers[base]
        source = after.clock_source(name)
        peers = [layout.registers[other] for other in sorted(after.registers)
                 if other in layout.registers and other not in clock_moved
                 and after.clock_source(after.registers[other]) == source]
        if not peers:
            fail(f"no register of the layout shares the new clock of {name}")
        moved.append({"inst": layout.registers[base], "clock_peers": peers})

    # One Tcl list a line: gate, register, sink, removed and moved records
    def item(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(item(part) for part in value) + "}"
        return "{" + str(value) + "}"

    lines = []
    for name, gate in sorted(gates.items()):
        pins = []
        for pin, ref in sorted(gate["pins"].items()):
            pins += [pin, ref]
        lines.append(" ".join(["gate", item(name), item(gate["master"]), item(pins)]))
    for register in registers:
        outputs = []
        for pin, ref in sorted(register["outputs"].items()):
            outputs += [pin, ref]
        lines.append(" ".join(["register", item(register["name"]), item(register["master"]),
                               item(register["d"]), item(outputs), item(register["clock_peers"])]))
    for sink in sinks:
        if "port" in sink:
            lines.append(" ".join(["sink", "port", item(sink["port"]), "{}", item(sink["net"])]))
        else:
            lines.append(" ".join(["sink", "pin", item(sink["inst"]), item(sink["pin"]), item(sink["net"])]))
    for name in [layout.registers[base] for base in removed_registers]:
        lines.append(" ".join(["removed", item(name)]))
    for record in moved:
        lines.append(" ".join(["moved", item(record["inst"]), item(record["clock_peers"])]))
    Path(args.out).write_text("\n".join(lines) + "\n")

    masters = {}
    for gate in gates.values():
        masters[gate["master"]] = masters.get(gate["master"], 0) + 1
    kinds = {}
    for point in changed:
        kinds[point[0]] = kinds.get(point[0], 0) + 1
    modules = {}
    for point in changed:
        name = point[1]
        module = name.split(".")[0] if point[0] != "O" else "ports"
        modules[module] = modules.get(module, 0) + 1
    lines = [
        "Functional patch",
        f"  compare points before / after   {len(points_before):8d} {len(points_after):8d}",
        f"  changed compare points          {len(changed):8d}",
        f"    register data inputs          {kinds.get('R', 0):8d}",
        f"    clock gate and macro inputs   {kinds.get('B', 0):8d}",
        f"    outputs                       {kinds.get('O', 0):8d}",
        f"  compare points gone             {len(removed_points):8d}",
        f"  registers added                 {len(added_registers):8d}",
        f"  registers removed               {len(removed_registers):8d}",
        f"  registers on another clock      {len(clock_moved):8d}",
        f"  gates copied                    {len(gates):8d}",
        "",
        "Changed compare points by unit",
    ]
    lines += [f"  {module:32s} {count:8d}" for module, count in sorted(modules.items())]
    lines += ["", "Registers added"]
    lines += [f"  {base}" for base in added_registers]
    lines += ["", "Registers removed"]
    lines += [f"  {base}" for base in removed_registers]
    lines += ["", "Gates copied by cell"]
    lines += [f"  {master:32s} {count:8d}" for master, count in sorted(masters.items())]
    lines += ["", "Changed compare points"]
    lines += ["  " + " ".join(point) for point in changed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"eco2_patch: {len(changed)} changed compare points, {len(gates)} gates, "
          f"{len(added_registers)} registers added, {len(removed_registers)} removed, "
          f"{len(clock_moved)} on another clock")


if __name__ == "__main__":
    main()
