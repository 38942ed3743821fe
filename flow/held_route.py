#!/usr/bin/env python3
# ----------------------------------------------------------------------
# held_route.py
# Scratch DEF with held wiring, splice and compare
# ----------------------------------------------------------------------

import argparse
import re
import sys
import time

WIRING_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
STATEMENT_START = re.compile(r"^[ \t]*-[ \t]", re.M)
NETS_ONLY_PROPERTIES = {"NONDEFAULTRULE", "XTALK", "FREQUENCY"}
NETS_UNSUPPORTED = {"SHIELDNET", "VPIN", "SUBNET", "MUSTJOIN"}


class Fail(Exception):
    pass


# ======================================================================
# Files
# ======================================================================

def read_text(path):
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.read()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")


def write_text(path, text):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


# ======================================================================
# Technology
# ======================================================================

class Technology:
    def __init__(self):
        self.routing = {}
        self.extension = {}
        self.via_layers = {}
        self.rules = {}


def strip_lef(text):
    text = re.sub(r'"[^"]*"', '""', text)
    return [line.split("#", 1)[0] for line in text.split("\n")]


def read_lef(path, technology):
    lines = strip_lef(read_text(path))
    blocks = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"}
    index = 0
    while index < len(lines):
        tokens = lines[index].replace(";", " ; ").split()
        index += 1
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") and len(tokens) == 1:
            _, index = lef_block(lines, index, keyword, path)
            continue
        if keyword in blocks and len(tokens) >= 2 and ";" not in tokens:
            name = tokens[1]
            body, index = lef_block(lines, index, name, path)
            if keyword == "LAYER":
                lef_layer(name, body, technology)
            elif keyword == "VIA":
                lef_via(name, body, technology)


def lef_block(lines, index, name, path):
    body = []
    while index < len(lines):
        tokens = lines[index].split()
        index += 1
        if tokens == ["END", name]:
            return body, index
        if tokens:
            body.append(lines[index - 1])
    raise Fail(f"{path}: no END {name}")


def lef_layer(name, body, technology):
    kind = None
    width = None
    extension = None
    for line in body:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["TYPE"]:
            kind = words[1]
        elif words[:1] == ["WIDTH"] and width is None and len(words) == 3 and words[2] == ";":
            width = float(words[1])
        elif words[:1] == ["WIREEXTENSION"]:
            extension = float(words[1])
    if kind == "ROUTING":
        if width is None:
            raise Fail(f"routing layer {name} has no WIDTH in the LEF")
        technology.routing[name] = width
        if extension is not None:
            technology.extension[name] = extension


def lef_via(name, body, technology):
    layers = []
    for line in body:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"]:
            layers.append(words[1])
    technology.via_layers[name] = layers


def to_units(microns, units, what):
    value = microns * units
    if abs(value - round(value)) > 1e-6:
        raise Fail(f"{what} of {microns} um is off the {units} grid")
    return int(round(value))


# ======================================================================
# DEF sections
# ======================================================================

class Section:
    """A block such as NETS: text before, the statements, text after."""

    def __init__(self, text, keyword, required=True):
        header = re.search(rf"^[ \t]*{keyword}[ \t]+(\d+)[ \t]*;[ \t]*\n", text, re.M)
        if header is None:
            if required:
                raise Fail(f"no {keyword} section")
            self.found = False
            return
        end = re.search(rf"^[ \t]*END[ \t]+{keyword}\b", text[header.end():], re.M)
        if end is None:
            raise Fail(f"no END {keyword}")
        self.found = True
        self.keyword = keyword
        self.start = header.start()
        self.body_start = header.end()
        self.body_end = header.end() + end.start()
        self.count = int(header.group(1))
        body = text[self.body_start:self.body_end]
        starts = [match.start() for match in STATEMENT_START.finditer(body)]
        if body[:starts[0] if starts else len(body)].strip():
            raise Fail(f"{keyword}: text ahead of the first statement")
        self.statements = []
        self.index = {}
        for number, begin in enumerate(starts):
            finish = starts[number + 1] if number + 1 < len(starts) else len(body)
            statement = body[begin:finish]
            if not statement.rstrip().endswith(";"):
                raise Fail(f"{keyword}: statement without ';': {statement[:120]}")
            name = statement.split(None, 2)[1]
            if name in self.index:
                raise Fail(f"{keyword}: {name} stands twice")
            self.index[name] = len(self.statements)
            self.statements.append((name, statement))
        if len(self.statements) != self.count:
            raise Fail(f"{keyword}: header says {self.count} statements, found {len(self.statements)}")

    def get(self, name):
        return self.statements[self.index[name]][1]


def split_statement(statement):
    """Head (name, pins, properties) and wiring of a NETS statement."""
    match = WIRING_START.search(statement)
    if match is None:
        return statement.rstrip()[:-1].rstrip(), ""
    head = statement[:match.start()]
    wiring = statement[match.start():].rstrip()
    if not wiring.endswith(";"):
        raise Fail(f"wiring of {statement.split()[1]} does not end with ';'")
    wiring = wiring[:-1].rstrip()
    tail = re.search(r"\+\s*(?!ROUTED\b|FIXED\b|COVER\b|NOSHIELD\b)[A-Z]+", wiring)
    if tail is not None:
        raise Fail(f"net {statement.split()[1]}: property after the wiring: {wiring[tail.start():tail.start() + 40]}")
    return head.rstrip(), wiring


def wiring_indent(statement):
    match = WIRING_START.search(statement)
    if match is None:
        return "      "
    line_start = statement.rfind("\n", 0, match.start()) + 1
    indent = statement[line_start:match.start()]
    return indent if not indent.strip() else "      "


def connections(head):
    """Pins of a net head, and the properties after them as tokens."""
    tokens = head.split()
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        group = tokens[index + 1:close]
        if len(group) < 2:
            raise Fail(f"net {tokens[1]}: bad connection {' '.join(group)}")
        pins.append((group[0], group[1]))
        index = close + 1
    return pins, tokens[index:]


def wiring_elements(wiring):
    """Wiring as a list of normalized path elements, one per ROUTED or NEW."""
    if not wiring:
        return []
    parts = re.split(r"\s(?=NEW\s)|\s(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b)", " " + wiring)
    elements = []
    for part in parts:
        words = part.split()
        if not words:
            continue
        if words[0] == "+":
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        elif words[0].startswith("+"):
            words = words[1:]
        elements.append(" ".join(words))
    return elements


def non_default_rules(text, technology):
    section = Section(text, "NONDEFAULTRULES", required=False)
    if not section.found:
        return
    for name, statement in section.statements:
        tokens = statement.replace(";", " ").split()
        rule = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "LAYER" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                entry = {}
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                        entry[tokens[index]] = int(tokens[index + 1])
                        index += 2
                    else:
                        index += 1
                rule[layer] = entry
            else:
                index += 1
        technology.rules[name] = rule


def def_vias(text, technology):
    section = Section(text, "VIAS", required=False)
    if not section.found:
        return
    for name, statement in section.statements:
        tokens = statement.split()
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif token == "RECT" or token == "POLYGON":
                layers.append(tokens[index + 1])
        technology.via_layers[name] = layers


def def_units(text):
    match = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)", text, re.M)
    if match is None:
        raise Fail("no UNITS DISTANCE MICRONS")
    return int(match.group(1))


# ======================================================================
# Nets file
# ======================================================================

class Plan:
    """Nets to route, how, and the grafts onto held nets."""

    def __init__(self, path):
        self.route = {}
        self.grafts = {}
        for number, line in enumerate(read_text(path).split("\n"), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            name = words[0]
            if name in self.route or name in self.grafts:
                raise Fail(f"{path}:{number}: {name} stands twice")
            mode = words[1] if len(words) > 1 else "keep"
            if mode in ("keep", "strip") and len(words) <= 2:
                self.route[name] = mode
            elif mode == "graft" and len(words) >= 3:
                pins = []
                anchor = None
                rest = words[2:]
                if "anchor" in rest:
                    at = rest.index("anchor")
                    if at != len(rest) - 2:
                        raise Fail(f"{path}:{number}: 'anchor' takes one INST/PIN at the end")
                    anchor = pin_name(rest[at + 1], path, number)
                    rest = rest[:at]
                if not rest:
                    raise Fail(f"{path}:{number}: graft lists no new pin")
                pins = [pin_name(word, path, number) for word in rest]
                self.grafts[name] = {"pins": pins, "anchor": anchor}
            else:
                raise Fail(f"{path}:{number}: expected NET [keep|strip] or NET graft INST/PIN... [anchor INST/PIN]")
        if not self.route and not self.grafts:
            raise Fail(f"{path} lists no net")

    def listed(self, name):
        return name in self.route


def pin_name(word, path, number):
    if "/" not in word:
        raise Fail(f"{path}:{number}: {word} is not INST/PIN")
    inst, pin = word.rsplit("/", 1)
    return (inst, pin)


def graft_name(net):
    return f"{net}_graft"


# ======================================================================
# Regular wiring to special wiring
# ======================================================================

class Converter:
    def __init__(self, technology, units):
        self.technology = technology
        self.units = units
        self.default_width = {layer: to_units(width, units, f"width of {layer}")
                              for layer, width in technology.routing.items()}
        self.default_extension = {layer: to_units(value, units, f"wire extension of {layer}")
                                  for layer, value in technology.extension.items()}
        self.segments = 0
        self.vias = 0
        self.patches = 0

    def width(self, net, layer, rule):
        if layer not in self.default_width:
            raise Fail(f"net {net}: {layer} is no routing layer of the LEF")
        if rule is not None:
            entry = self.technology.rules[rule].get(layer)
            if entry is not None and "WIDTH" in entry:
                extension = entry.get("WIREEXT")
                width = entry["WIDTH"]
                return width, extension if extension is not None else width // 2
        width = self.default_width[layer]
        return width, self.default_extension.get(layer, width // 2)

    def other_layer(self, net, via, layer):
        layers = [name for name in self.technology.via_layers.get(via, []) if name in self.default_width]
        if layer not in layers or len(layers) != 2:
            raise Fail(f"net {net}: path goes on after via {via}, whose layers are not known")
        return layers[1] if layers[0] == layer else layers[0]

    def convert(self, net, wiring, rule):
        """Segments, vias and patches of one net's regular wiring."""
        if rule is not None and rule not in self.technology.rules:
            raise Fail(f"net {net}: non-default rule {rule} is not defined")
        tokens = wiring.split()
        shapes = []
        index = 0
        count = len(tokens)
        while index < count:
            token = tokens[index]
            if token == "NEW":
                index += 1
            elif token == "+" and index + 1 < count and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 2
            elif token in ("+ROUTED", "+FIXED", "+COVER", "+NOSHIELD"):
                index += 1
            else:
                raise Fail(f"net {net}: expected NEW or + ROUTED, found {token}")
            if index >= count:
                raise Fail(f"net {net}: wiring ends after its keyword")
            layer = tokens[index]
            index += 1
            path_rule = rule
            if index < count and tokens[index] == "TAPER":
                path_rule = None
                index += 1
            elif index < count and tokens[index] == "TAPERRULE":
                path_rule = tokens[index + 1]
                if path_rule not in self.technology.rules:
                    raise Fail(f"net {net}: taper rule {path_rule} is not defined")
                index += 2
            if index < count and tokens[index] in ("STYLE", "MASK"):
                raise Fail(f"net {net}: {tokens[index]} in regular wiring is not supported")
            width, extension = self.width(net, layer, path_rule)
            point = None
            point_extension = None
            while index < count and tokens[index] not in ("NEW", "+", "+ROUTED", "+FIXED", "+COVER", "+NOSHIELD"):
                token = tokens[index]
                if token == "(":
                    close = index + 1
                    while close < count and tokens[close] != ")":
                        close += 1
                    values = tokens[index + 1:close]
                    if close >= count or len(values) not in (2, 3):
                        raise Fail(f"net {net}: bad point {' '.join(values)}")
                    x = point[0] if values[0] == "*" and point else values[0]
                    y = point[1] if values[1] == "*" and point else values[1]
                    try:
                        new_point = (int(x), int(y))
                    except ValueError:
                        raise Fail(f"net {net}: bad point {' '.join(values)}")
                    new_extension = int(values[2]) if len(values) == 3 else extension
                    if point is not None:
                        shapes.append(self.segment(net, layer, width, point, point_extension,
                                                   new_point, new_extension))
                    point = new_point
                    point_extension = new_extension
                    index = close + 1
                elif token == "RECT":
                    if point is None or index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise Fail(f"net {net}: bad RECT")
                    try:
                        dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                    except ValueError:
                        raise Fail(f"net {net}: bad RECT {' '.join(tokens[index + 2:index + 6])}")
                    shapes.append(("rect", layer, point[0] + dx1, point[1] + dy1,
                                   point[0] + dx2, point[1] + dy2))
                    self.patches += 1
                    index += 7
                elif token == "VIRTUAL":
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise Fail(f"net {net}: bad VIRTUAL")
                    point = (int(tokens[index + 2]), int(tokens[index + 3]))
                    point_extension = extension
                    index += 5
                elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE"):
                    raise Fail(f"net {net}: {token} inside a path is not supported")
                else:
                    if point is None:
                        raise Fail(f"net {net}: via {token} without a point")
                    if token not in self.technology.via_layers:
                        raise Fail(f"net {net}: via {token} is defined neither in the LEF nor in the DEF")
                    via = token
                    orient = ""
                    index += 1
                    if index < count and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        orient = " " + tokens[index]
                        index += 1
                    shapes.append(("via", layer, point[0], point[1], via, orient))
                    self.vias += 1
                    if index < count and tokens[index] not in ("NEW", "+", "+ROUTED", "+FIXED", "+COVER", "+NOSHIELD"):
                        layer = self.other_layer(net, via, layer)
                        width, extension = self.width(net, layer, path_rule)
                        point_extension = extension
            if point is None:
                raise Fail(f"net {net}: path on {layer} without a point")
        return shapes

    def segment(self, net, layer, width, start, start_extension, end, end_extension):
        if width % 2:
            raise Fail(f"net {net}: odd width {width} on {layer} has no exact special wire")
        if start[0] != end[0] and start[1] != end[1]:
            raise Fail(f"net {net}: diagonal segment {start} {end}")
        self.segments += 1
        return ("segment", layer, width, start, start_extension, end, end_extension)


def special_paths(shapes):
    """Special wiring paths and RECT statements of converted shapes."""
    paths = []
    rects = []
    for shape in shapes:
        if shape[0] == "segment":
            _, layer, width, start, start_extension, end, end_extension = shape
            paths.append(f"{layer} {width} ( {start[0]} {start[1]} {start_extension} ) "
                         f"( {end[0]} {end[1]} {end_extension} )")
        elif shape[0] == "via":
            _, layer, x, y, via, orient = shape
            paths.append(f"{layer} 0 ( {x} {y} ) {via}{orient}")
        else:
            _, layer, x1, y1, x2, y2 = shape
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return paths, rects


def shape_boxes(shapes):
    """Metal boxes by layer and via placements of converted shapes."""
    boxes = {}
    vias = []
    for shape in shapes:
        if shape[0] == "segment":
            _, layer, width, start, start_extension, end, end_extension = shape
            half = width // 2
            if start[1] == end[1]:
                low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
                box = (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
            else:
                low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
                box = (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
            boxes.setdefault(layer, []).append(box)
        elif shape[0] == "via":
            vias.append((shape[4], shape[2], shape[3], shape[5]))
        else:
            _, layer, x1, y1, x2, y2 = shape
            boxes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes, vias


def uncovered(box, covers):
    """Parts of a box that no cover box overlaps."""
    pieces = [box]
    for cover in covers:
        left = []
        for x1, y1, x2, y2 in pieces:
            cx1, cy1, cx2, cy2 = cover
            if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
                left.append((x1, y1, x2, y2))
                continue
            if x1 < cx1:
                left.append((x1, y1, cx1, y2))
            if cx2 < x2:
                left.append((cx2, y1, x2, y2))
            middle_low, middle_high = max(x1, cx1), min(x2, cx2)
            if y1 < cy1:
                left.append((middle_low, y1, middle_high, cy1))
            if cy2 < y2:
                left.append((middle_low, cy2, middle_high, y2))
        pieces = left
        if not pieces:
            break
    return pieces


def special_statement(name, head, paths, rects):
    pins, properties = connections(head)
    kept = []
    index = 0
    while index < len(properties):
        if properties[index] != "+":
            raise Fail(f"net {name}: cannot read property {' '.join(properties[index:index + 3])}")
        keyword = properties[index + 1]
        finish = index + 2
        while finish < len(properties) and properties[finish] != "+":
            finish += 1
        if keyword in NETS_UNSUPPORTED:
            raise Fail(f"net {name}: + {keyword} is not supported")
        if keyword not in NETS_ONLY_PROPERTIES:
            kept.extend(properties[index:finish])
        index = finish
    lines = [f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)
             + (" " + " ".join(kept) if kept else "")]
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    for rect in rects:
        lines.append("      " + rect)
    return "\n".join(lines) + " ;\n"


def net_rule(head):
    words = head.split()
    for index, word in enumerate(words[:-1]):
        if word == "NONDEFAULTRULE" and words[index - 1] == "+":
            return words[index + 1]
    return None


# ======================================================================
# Graft
# ======================================================================

def component_locations(text):
    section = Section(text, "COMPONENTS")
    locations = {}
    for name, statement in section.statements:
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            locations[name] = (int(match.group(1)), int(match.group(2)))
    return locations


def choose_anchor(net, pins, new_pins, locations):
    targets = [locations.get(inst) for inst, pin in new_pins]
    if None in targets:
        raise Fail(f"graft onto {net}: a new pin's cell has no location")
    best = None
    for inst, pin in pins:
        if (inst, pin) in new_pins or inst == "PIN" or inst not in locations:
            continue
        here = locations[inst]
        distance = min(abs(here[0] - x) + abs(here[1] - y) for x, y in targets)
        if best is None or distance < best[0]:
            best = (distance, (inst, pin))
    if best is None:
        raise Fail(f"graft onto {net}: no cell pin to anchor the new branch")
    return best[1]


# ======================================================================
# Scratch
# ======================================================================

def scratch(arguments):
    started = time.time()
    text = read_text(arguments.def_file)
    plan = Plan(arguments.nets)
    technology = Technology()
    for path in arguments.lef:
        read_lef(path, technology)
    if not technology.routing:
        raise Fail("no routing layer in the LEF files")
    units = def_units(text)
    non_default_rules(text, technology)
    def_vias(text, technology)
    converter = Converter(technology, units)

    nets = Section(text, "NETS")
    specials = Section(text, "SPECIALNETS", required=False)
    for name in list(plan.route) + list(plan.grafts):
        if name not in nets.index:
            raise Fail(f"listed net {name} is not in NETS of {arguments.def_file}")

    if arguments.release:
        release = Section(read_text(arguments.release), "NETS")
        changed = []
        for name, statement in nets.statements:
            if name not in release.index:
                changed.append(name)
                continue
            before = sorted(connections(split_statement(release.get(name))[0])[0])
            if before != sorted(connections(split_statement(statement)[0])[0]):
                changed.append(name)
        gone = [name for name in release.index if name not in nets.index]
        missing = [name for name in changed if name not in plan.route and name not in plan.grafts]
        if missing or gone:
            raise Fail(f"nets whose pins differ from {arguments.release} are not listed: "
                       + " ".join((missing + gone)[:10]))
        print(f"held_route: scratch: {len(changed)} nets differ in pins from {arguments.release}, "
              "each listed")

    held = []
    routed = []
    unrouted_held = 0
    for name, statement in nets.statements:
        head, wiring = split_statement(statement)
        if plan.listed(name):
            if plan.route[name] == "strip" or arguments.strip:
                routed.append(head + " ;\n")
            else:
                routed.append(statement)
            continue
        rule = net_rule(head)
        if name in plan.grafts:
            graft = plan.grafts[name]
            pins, properties = connections(head)
            for pin in graft["pins"]:
                if pin not in pins:
                    raise Fail(f"graft onto {name}: {pin[0]}/{pin[1]} is not one of its pins")
            if not wiring:
                raise Fail(f"graft onto {name}: the net has no wiring to hold")
            anchor = graft["anchor"] or choose_anchor(name, pins, graft["pins"],
                                                      component_locations(text))
            if anchor not in pins or anchor in graft["pins"]:
                raise Fail(f"graft onto {name}: anchor {anchor[0]}/{anchor[1]} is no old pin of the net")
            graft["anchor"] = anchor
            kept = [pin for pin in pins if pin not in graft["pins"] and pin != anchor]
            use = ""
            for index, word in enumerate(properties[:-1]):
                if word == "USE" and properties[index - 1] == "+":
                    use = f" + USE {properties[index + 1]}"
            rule_text = f" + NONDEFAULTRULE {rule}" if rule else ""
            branch = [anchor] + graft["pins"]
            if graft_name(name) in nets.index:
                raise Fail(f"graft onto {name}: a net {graft_name(name)} exists already")
            routed.append(f"    - {graft_name(name)}" + "".join(f" ( {inst} {pin} )" for inst, pin in branch)
                          + use + rule_text + " ;\n")
            head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in kept) \
                + (" " + " ".join(properties) if properties else "")
            print(f"held_route: scratch: graft onto {name} from "
                  + " ".join(f"{inst}/{pin}" for inst, pin in graft["pins"])
                  + f", anchor {anchor[0]}/{anchor[1]}")
        if not wiring:
            unrouted_held += 1
            held.append(special_statement(name, head, [], []))
            continue
        paths, rects = special_paths(converter.convert(name, wiring, rule))
        held.append(special_statement(name, head, paths, rects))

    parts = []
    if specials.found:
        parts.append(text[:specials.start])
        parts.append(f"SPECIALNETS {specials.count + len(held)} ;\n")
        parts.append(text[specials.body_start:specials.body_end])
        parts.extend(held)
        parts.append(text[specials.body_end:nets.start])
    else:
        parts.append(text[:nets.start])
        parts.append(f"SPECIALNETS {len(held)} ;\n")
        parts.extend(held)
        parts.append("END SPECIALNETS\n")
    parts.append(f"NETS {len(routed)} ;\n")
    parts.extend(routed)
    parts.append(text[nets.body_end:])
    write_text(arguments.out, "".join(parts))

    stripped = sum(1 for name, mode in plan.route.items() if mode == "strip" or arguments.strip)
    print(f"held_route: scratch: {len(held)} nets held as special wiring "
          f"({converter.segments} segments, {converter.vias} vias, {converter.patches} patches, "
          f"{unrouted_held} without wiring)")
    print(f"held_route: scratch: {len(plan.route)} nets to route ({stripped} without their wiring), "
          f"{len(plan.grafts)} grafts")
    print(f"held_route: scratch: wrote {arguments.out} in {time.time() - started:.1f} s")


# ======================================================================
# Splice
# ======================================================================

def splice(arguments):
    started = time.time()
    text = read_text(arguments.def_file)
    routed_text = read_text(arguments.routed)
    plan = Plan(arguments.nets)
    nets = Section(text, "NETS")
    routed = Section(routed_text, "NETS")

    expected = set(plan.route) | {graft_name(name) for name in plan.grafts}
    extra = set(routed.index) - expected
    if extra:
        raise Fail(f"routed DEF has nets that were not routed here: {' '.join(sorted(extra)[:5])}")

    spliced = 0
    grafted = 0
    statements = []
    for name, statement in nets.statements:
        if plan.listed(name):
            if name not in routed.index:
                raise Fail(f"net {name} is missing from {arguments.routed}")
            new = routed.get(name)
            head, _ = split_statement(statement)
            new_head, new_wiring = split_statement(new)
            if sorted(connections(head)[0]) != sorted(connections(new_head)[0]):
                raise Fail(f"net {name}: pins of the routed DEF differ from the patched DEF")
            if not new_wiring:
                if len(connections(head)[0]) > 1:
                    raise Fail(f"net {name} has no wiring in {arguments.routed}")
                statements.append(head + " ;\n")
            else:
                statements.append(head + "\n" + wiring_indent(new) + new_wiring + " ;\n")
            spliced += 1
        elif name in plan.grafts:
            temporary = graft_name(name)
            if temporary not in routed.index:
                raise Fail(f"graft net {temporary} is missing from {arguments.routed}")
            head, wiring = split_statement(statement)
            branch_head, branch_wiring = split_statement(routed.get(temporary))
            branch_pins = connections(branch_head)[0]
            pins = connections(head)[0]
            for pin in plan.grafts[name]["pins"]:
                if pin not in branch_pins:
                    raise Fail(f"graft net {temporary} lacks {pin[0]}/{pin[1]}")
            if any(pin not in pins for pin in branch_pins):
                raise Fail(f"graft net {temporary} has a pin that {name} lacks")
            if not branch_wiring:
                raise Fail(f"graft net {temporary} has no wiring in {arguments.routed}")
            if re.search(r"\+\s*(FIXED|COVER|NOSHIELD)\b", branch_wiring):
                raise Fail(f"graft net {temporary}: wiring other than ROUTED")
            if not wiring:
                raise Fail(f"graft onto {name}: the net has no wiring in {arguments.def_file}")
            indent = wiring_indent(statement)
            branch = WIRING_START.sub("NEW", branch_wiring)
            kept = statement.rstrip()[:-1].rstrip()
            statements.append(kept + "\n" + indent + branch + " ;\n")
            grafted += 1
        else:
            statements.append(statement)

    final = text[:nets.body_start] + "".join(statements) + text[nets.body_end:]
    write_text(arguments.out, final)

    # Check of the written DEF against the patched one
    written = read_text(arguments.out)
    check = Section(written, "NETS")
    if written[:check.body_start] != text[:nets.body_start] or \
            written[check.body_end:] != text[nets.body_end:]:
        raise Fail(f"{arguments.out} differs from {arguments.def_file} outside NETS")
    unchanged = 0
    for name, statement in nets.statements:
        if plan.listed(name):
            continue
        after = check.get(name)
        if name in plan.grafts:
            old = wiring_elements(split_statement(statement)[1])
            new = wiring_elements(split_statement(after)[1])
            if new[:len(old)] != old:
                raise Fail(f"graft onto {name}: old wiring is not kept")
            if split_statement(after)[0] != split_statement(statement)[0]:
                raise Fail(f"graft onto {name}: pins or properties changed")
            print(f"held_route: splice: {name}: {len(old)} old path elements kept, "
                  f"{len(new) - len(old)} added")
            continue
        if after != statement:
            raise Fail(f"held net {name} changed")
        unchanged += 1
    print(f"held_route: splice: {spliced} nets routed, {grafted} grafts, "
          f"{unchanged} held nets unchanged byte for byte")
    print(f"held_route: splice: wrote {arguments.out} in {time.time() - started:.1f} s")


# ======================================================================
# Compare
# ======================================================================

def compare(arguments):
    before_text = read_text(arguments.before)
    after_text = read_text(arguments.after)
    plan = Plan(arguments.nets) if arguments.nets else None
    before = Section(before_text, "NETS")
    after = Section(after_text, "NETS")
    lines = []
    failures = []

    outside_before = before_text[:before.start] + before_text[before.body_end:]
    outside_after = after_text[:after.start] + after_text[after.body_end:]
    if outside_before != outside_after:
        changed = []
        for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
            one = Section(before_text, keyword, required=False)
            two = Section(after_text, keyword, required=False)
            first = before_text[one.start:one.body_end] if one.found else ""
            second = after_text[two.start:two.body_end] if two.found else ""
            if first != second:
                changed.append(keyword)
        failures.append("text outside NETS differs" + (f" ({', '.join(changed)})" if changed else ""))

    converter = None
    if arguments.lef:
        technology = Technology()
        for path in arguments.lef:
            read_lef(path, technology)
        units = def_units(before_text)
        non_default_rules(before_text, technology)
        def_vias(before_text, technology)
        def_vias(after_text, technology)
        converter = Converter(technology, units)

    added = sorted(set(after.index) - set(before.index))
    removed = sorted(set(before.index) - set(after.index))
    wiring_changed = []
    pins_changed = []
    identical = 0
    for name, statement in before.statements:
        if name not in after.index:
            continue
        new = after.get(name)
        if new == statement:
            identical += 1
            continue
        head, wiring = split_statement(statement)
        new_head, new_wiring = split_statement(new)
        if sorted(connections(head)[0]) != sorted(connections(new_head)[0]):
            pins_changed.append(name)
        if wiring_elements(wiring) != wiring_elements(new_wiring):
            old = wiring_elements(wiring)
            kept = len(set(old) & set(wiring_elements(new_wiring)))
            geometry = ""
            if converter is not None:
                geometry = old_geometry_kept(converter, name, head, wiring, new_head, new_wiring)
            wiring_changed.append((name, len(old), kept, len(wiring_elements(new_wiring)), geometry))

    lines.append(f"nets before {len(before.statements)}, after {len(after.statements)}, "
                 f"identical {identical}, added {len(added)}, removed {len(removed)}")
    lines.append(f"nets with other pins {len(pins_changed)}, nets with other wiring {len(wiring_changed)}")
    for name in added:
        lines.append(f"  added      {name}")
    for name in removed:
        lines.append(f"  removed    {name}")
    for name in pins_changed:
        lines.append(f"  pins       {name}")
    for name, old, kept, new, geometry in wiring_changed:
        lines.append(f"  wiring     {name}  old elements {old}, kept {kept}, now {new}{geometry}")

    if arguments.unchanged and (added or removed or pins_changed or wiring_changed):
        failures.append(f"{len(wiring_changed)} nets with other wiring, {len(pins_changed)} with other pins, "
                        f"{len(added)} added, {len(removed)} removed")
    if plan is not None:
        allowed = set(plan.route) | set(plan.grafts)
        stray = [entry[0] for entry in wiring_changed if entry[0] not in allowed]
        stray += [name for name in added + removed if name not in allowed]
        if stray:
            failures.append(f"{len(stray)} nets outside the list changed their wiring: "
                            + " ".join(stray[:10]))
        for name in plan.grafts:
            if name in before.index and name in after.index:
                old = wiring_elements(split_statement(before.get(name))[1])
                new = wiring_elements(split_statement(after.get(name))[1])
                if new[:len(old)] != old:
                    failures.append(f"graft onto {name}: old wiring is not kept")
                else:
                    lines.append(f"  graft      {name}  old elements {len(old)} kept, {len(new) - len(old)} added")

    report = "\n".join(lines) + "\n"
    if arguments.report:
        write_text(arguments.report, report)
    sys.stdout.write("".join(f"held_route: compare: {line}\n" for line in lines[:2]))
    if failures:
        raise Fail("; ".join(failures))
    print("held_route: compare: pass")


def old_geometry_kept(converter, name, head, wiring, new_head, new_wiring):
    """How much of a net's old metal and vias its new wiring still has."""
    old_boxes, old_vias = shape_boxes(converter.convert(name, wiring, net_rule(head)))
    new_boxes, new_vias = shape_boxes(converter.convert(name, new_wiring, net_rule(new_head)))
    shapes = sum(len(boxes) for boxes in old_boxes.values())
    lost = 0
    for layer, boxes in old_boxes.items():
        for box in boxes:
            if uncovered(box, new_boxes.get(layer, [])):
                lost += 1
    remaining = list(new_vias)
    missing = 0
    for via in old_vias:
        if via in remaining:
            remaining.remove(via)
        else:
            missing += 1
    return (f"; old metal {shapes}, not covered {lost}; old vias {len(old_vias)}, gone {missing}")


# ======================================================================
# Command line
# ======================================================================

def main():
    parser = argparse.ArgumentParser(prog="held_route.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scratch")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--strip", action="store_true")
    command.add_argument("--release")
    command.add_argument("--out", required=True)

    command = commands.add_parser("splice")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets")
    command.add_argument("--lef", action="append")
    command.add_argument("--unchanged", action="store_true")
    command.add_argument("--report")

    arguments = parser.parse_args()
    try:
        {"scratch": scratch, "splice": splice, "compare": compare}[arguments.command](arguments)
    except Fail as error:
        print(f"held_route: FAIL {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"held_route: FAIL cannot parse: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
