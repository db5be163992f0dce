#!/usr/bin/env python3
"""DEF wiring of the metal-only ECO: splice routed nets into a DEF, and compare two DEFs shape by shape."""

import argparse
import collections
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_SECTIONS = ("NETS", "SPECIALNETS")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class DefError(Exception):
    pass


# Technology

class Technology:
    def __init__(self, lef_path):
        self.order = []
        self.types = {}
        self.via_layers = {}
        layer = None
        via = None
        with open(lef_path) as lef:
            for line in lef:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                    layer = words[1]
                    self.order.append(layer)
                elif words[0] == "TYPE" and layer is not None:
                    self.types[layer] = words[1]
                elif words[0] == "END" and layer is not None and words[1:] == [layer]:
                    layer = None
                elif words[0] == "VIA" and layer is None and via is None:
                    via = words[1]
                    self.via_layers[via] = []
                elif words[0] == "LAYER" and via is not None:
                    self.via_layers[via].append(words[1])
                elif words[0] == "END" and via is not None and words[1:] == [via]:
                    via = None
        if "V5" not in self.order:
            raise DefError(f"{lef_path} has no layer V5")

    def index(self, layer):
        if layer not in self.order:
            raise DefError(f"layer {layer} is not in the technology LEF")
        return self.order.index(layer)

    def cut_of(self, layers):
        cuts = [layer for layer in layers if self.types.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise DefError(f"a via on layers {layers} has no single cut layer")
        return cuts[0]


# Sections and items

def read_def(path):
    """Lines of the file, with the line span of each section and, in the net sections, of each net."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    sections = {}
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in SECTIONS:
                current = words[0]
                sections[current] = [number, None]
        elif words[0] == "END" and words[1:] == [current]:
            sections[current][1] = number
            current = None
    if current is not None:
        raise DefError(f"{path}: section {current} has no END")
    design = {"path": path, "lines": lines, "sections": sections, "items": {}}
    for section in NET_SECTIONS:
        if section in sections:
            design["items"][section] = split_items(path, lines, *sections[section])
    return design


def split_items(path, lines, start, end):
    items = collections.OrderedDict()
    number = start + 1
    while number < end:
        words = lines[number].split()
        if not words:
            number += 1
            continue
        if words[0] != "-":
            raise DefError(f"{path}:{number + 1}: expected a net, read '{lines[number].strip()[:60]}'")
        name = words[1]
        first = number
        while not lines[number].split() or lines[number].split()[-1] != ";":
            number += 1
            if number >= end:
                raise DefError(f"{path}: net {name} has no closing ';'")
        if name in items:
            raise DefError(f"{path}: net {name} appears twice")
        items[name] = (first, number)
        number += 1
    return items


def item_text(design, section, name):
    first, last = design["items"][section][name]
    return design["lines"][first:last + 1]


def count_declared(design, section):
    words = design["lines"][design["sections"][section][0]].split()
    return int(words[1])


# Wiring statements into shapes

class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.properties = []
        self.shapes = collections.Counter()


def parse_net(tokens, special, technology, vias, where):
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: not a net")
    net = Net(tokens[1])
    position = 2
    end = len(tokens) - 1
    while position < end:
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            net.connections.append(" ".join(tokens[position + 1:close]))
            position = close + 1
        elif token == "+":
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = parse_routing(tokens, position + 2, keyword, special, technology, vias, net, where)
            elif keyword == "SHIELD":
                position = parse_routing(tokens, position + 3, "SHIELD " + tokens[position + 2], special, technology, vias, net, where)
            elif special and keyword == "RECT":
                layer = tokens[position + 2]
                x1, y1, x2, y2 = read_box(tokens, position + 3, where)
                net.shapes[("rect", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "")] += 1
                position += 11
            elif special and keyword in ("POLYGON", "VIA"):
                raise DefError(f"{where}: + {keyword} in a special net is not read by this script")
            else:
                following = position + 2
                while following < end and tokens[following] != "+":
                    if tokens[following] == "(":
                        raise DefError(f"{where}: unexpected '(' after + {keyword}")
                    following += 1
                net.properties.append(" ".join(tokens[position + 1:following]))
                position = following
        else:
            raise DefError(f"{where}: unexpected '{token}'")
    return net


def read_box(tokens, position, where):
    if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(" or tokens[position + 7] != ")":
        raise DefError(f"{where}: malformed rectangle")
    return (int(tokens[position + 1]), int(tokens[position + 2]), int(tokens[position + 5]), int(tokens[position + 6]))


def parse_routing(tokens, position, status, special, technology, vias, net, where):
    end = len(tokens) - 1
    while True:
        position = parse_statement(tokens, position, status, special, technology, vias, net, where)
        if position < end and tokens[position] == "NEW":
            position += 1
            continue
        return position


def parse_statement(tokens, position, status, special, technology, vias, net, where):
    end = len(tokens) - 1
    layer = tokens[position]
    technology.index(layer)
    position += 1
    rule = ""
    shape = ""
    style = ""
    mask = ""
    width = ""
    if special:
        width = tokens[position]
        int(width)
        position += 1
        while position < end and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[position + 1] == "SHAPE":
                shape = tokens[position + 2]
            elif tokens[position + 1] == "STYLE":
                style = tokens[position + 2]
            else:
                mask = tokens[position + 2]
            position += 3
    else:
        if tokens[position] == "TAPER":
            rule = "TAPER"
            position += 1
        elif tokens[position] == "TAPERRULE":
            rule = "TAPERRULE " + tokens[position + 1]
            position += 2
        if tokens[position] == "STYLE":
            style = tokens[position + 1]
            position += 2
    attributes = (status, width or rule, shape, style)
    point = None
    extension = None
    drawn = False
    while position < end and tokens[position] not in ("NEW", "+"):
        token = tokens[position]
        if token == "MASK":
            mask = tokens[position + 1]
            position += 2
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"{where}: malformed point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if (values[0] == "*" or values[1] == "*") and point is None:
                raise DefError(f"{where}: '*' without a point before it")
            new_extension = None if len(values) == 2 else (extension if values[2] == "*" else int(values[2]))
            if point is not None:
                ends = sorted([(point[0], point[1], extension), (x, y, new_extension)], key=lambda end: (end[0], end[1]))
                net.shapes[("wire", layer) + attributes + tuple(ends[0]) + tuple(ends[1]) + (mask,)] += 1
                drawn = True
            point = (x, y)
            extension = new_extension
            mask = ""
            position = close + 1
        elif token == "RECT":
            x1, y1, x2, y2 = read_rect_offsets(tokens, position + 1, where)
            net.shapes[("rect", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, mask)] += 1
            drawn = True
            mask = ""
            position += 7
        elif token == "VIRTUAL":
            values = tokens[position + 2:position + 4]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            net.shapes[("virtual", layer, point[0], point[1], x, y)] += 1
            point = (x, y)
            drawn = True
            position += 5
        else:
            via = token
            if via not in vias:
                raise DefError(f"{where}: via {via} is not defined")
            if point is None:
                raise DefError(f"{where}: via {via} without a point")
            position += 1
            orient = "N"
            if position < end and tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            array = ""
            if position < end and tokens[position] == "DO":
                array = " ".join(tokens[position:position + 7])
                position += 7
            net.shapes[("via", via, orient, point[0], point[1], status, shape, mask, array)] += 1
            drawn = True
            mask = ""
            layers = vias[via]
            routing = [name for name in layers if technology.types.get(name) == "ROUTING"]
            if layer in routing and len(routing) == 2:
                layer = routing[1] if layer == routing[0] else routing[0]
    if not drawn:
        raise DefError(f"{where}: a statement on {layer} draws nothing")
    return position


def read_rect_offsets(tokens, position, where):
    if tokens[position] != "(" or tokens[position + 5] != ")":
        raise DefError(f"{where}: malformed RECT")
    return tuple(int(value) for value in tokens[position + 1:position + 5])


def read_vias(design, technology):
    vias = {name: list(layers) for name, layers in technology.via_layers.items()}
    definitions = {}
    if "VIAS" not in design["sections"]:
        return vias, definitions
    start, end = design["sections"]["VIAS"]
    text = " ".join(design["lines"][start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"{design['path']}: malformed via definition '{entry.strip()[:60]}'")
        name = words[1]
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        else:
            for at, word in enumerate(words):
                if word == "RECT" or word == "POLYGON":
                    if words[at + 1] not in layers:
                        layers.append(words[at + 1])
        vias[name] = layers
        definitions[name] = " ".join(words)
    return vias, definitions


def read_nets(design, technology, vias, section, names=None):
    nets = {}
    for name, (first, last) in design["items"].get(section, {}).items():
        if names is not None and name not in names:
            continue
        tokens = " ".join(design["lines"][first:last + 1]).split()
        nets[name] = parse_net(tokens, section == "SPECIALNETS", technology, vias, f"{design['path']}:{first + 1}")
    return nets


# Shape properties

def is_upper(shape, technology, vias):
    """True for shapes on V5 and above: a via counts by its cut."""
    bound = technology.index("V5")
    if shape[0] == "via":
        return technology.index(technology.cut_of(vias[shape[1]])) >= bound
    return technology.index(shape[1]) >= bound


def layer_label(shape, technology, vias):
    if shape[0] == "via":
        return technology.cut_of(vias[shape[1]])
    return shape[1]


def wire_length(shape):
    if shape[0] != "wire":
        return 0
    return abs(shape[9] - shape[6]) + abs(shape[10] - shape[7])


def describe(shape):
    kind = shape[0]
    if kind == "wire":
        return f"{shape[1]} wire ({shape[6]} {shape[7]}) to ({shape[9]} {shape[10]})" + (f" {shape[3]}" if shape[3] else "")
    if kind == "via":
        return f"via {shape[1]} at ({shape[3]} {shape[4]})"
    if kind == "rect":
        return f"{shape[1]} rectangle ({shape[2]} {shape[3]}) ({shape[4]} {shape[5]})"
    return " ".join(str(value) for value in shape)


def read_list(path):
    names = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words:
                names.append(words)
    return names


def read_taps(path):
    taps = collections.OrderedDict()
    for words in read_list(path):
        if len(words) < 2:
            raise DefError(f"{path}: a tap names a net and at least one INST/PIN: {' '.join(words)}")
        for pin in words[1:]:
            if "/" not in pin:
                raise DefError(f"{path}: {pin} is not INST/PIN")
        taps.setdefault(words[0], []).extend(words[1:])
    return taps


def read_joins(path):
    joins = collections.OrderedDict()
    for words in read_list(path):
        if len(words) != 11:
            raise DefError(f"{path}: expected NET BRANCH LAYER X Y VIA PAD_LAYER X1 Y1 X2 Y2, read '{' '.join(words)}'")
        name, branch, layer, x, y, via, pad_layer = words[:7]
        joins[name] = {"branch": branch, "layer": layer, "x": int(x), "y": int(y), "via": via,
                       "pad_layer": pad_layer, "pad": tuple(int(value) for value in words[7:])}
    return joins


SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)(\s*)$")
VIA_AT = re.compile(r"^\s*(?:\+ ROUTED|NEW) \S+ \( (-?\d+) (-?\d+) \) [A-Za-z]\S*\s*$")


def end_at_via(lines, join):
    """The branch reached its pin at an access point of the router's choice. A branch wire that
    ends there, inside the pad and on nothing else, is moved to end on the joining via's centre,
    or left out where it then has no length; the pad covers the metal given up."""
    lines = close_item(lines)
    x1, y1, x2, y2 = join["pad"]
    centre = (join["x"], join["y"])
    segments = {}
    uses = collections.Counter()
    for number, line in enumerate(lines):
        match = SEGMENT.match(line)
        if match:
            start = (int(match.group(3)), int(match.group(4)))
            end = (start[0] if match.group(5) == "*" else int(match.group(5)), start[1] if match.group(6) == "*" else int(match.group(6)))
            segments[number] = (match, start, end)
            uses[start] += 1
            uses[end] += 1
            continue
        match = VIA_AT.match(line)
        if match:
            uses[(int(match.group(1)), int(match.group(2)))] += 1
    ended = []
    for number, line in enumerate(lines):
        if number not in segments or segments[number][0].group(2) != join["pad_layer"]:
            ended.append(line)
            continue
        match, start, end = segments[number]
        points = [list(start), list(end)]
        for point, other in ((points[0], points[1]), (points[1], points[0])):
            if not (x1 <= point[0] <= x2 and y1 <= point[1] <= y2) or uses[tuple(point)] != 1:
                continue
            if point[0] == other[0] == centre[0] or point[1] == other[1] == centre[1]:
                point[0], point[1] = centre
        start, end = points
        if start == end:
            continue
        end_text = f"( {'*' if end[0] == start[0] else end[0]} {'*' if end[1] == start[1] else end[1]} )"
        ended.append(f"{match.group(1)}{match.group(2)} ( {start[0]} {start[1]} ) {end_text}{match.group(7)}")
    ended[-1] = ended[-1].rstrip() + " ;"
    return ended


def check_join(name, join, net, gained, fault):
    """The joining via is new, and stands on one of the net's existing segments of its layer."""
    x, y = join["x"], join["y"]
    if not any(shape[0] == "via" and shape[1] == join["via"] and shape[3] == x and shape[4] == y for shape in gained):
        fault(f"tapped net {name}: no new {join['via']} at ({x} {y})")
    for shape in net.shapes:
        if shape[0] == "wire" and shape[1] == join["layer"]:
            x1, y1, x2, y2 = shape[6], shape[7], shape[9], shape[10]
            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                return
    fault(f"tapped net {name}: the joining via at ({x} {y}) is on no existing {join['layer']} segment")


def read_route_nets(path):
    names = []
    for words in read_list(path):
        if len(words) != 1:
            raise DefError(f"{path}: one net a line, read '{' '.join(words)}'")
        names.append(words[0])
    return names


# Splice

def splice(arguments):
    technology = Technology(arguments.tech_lef)
    base = read_def(arguments.base)
    routed = read_def(arguments.routed)
    route_nets = read_route_nets(arguments.route_nets)
    joins = read_joins(arguments.joins)

    base_vias, base_definitions = read_vias(base, technology)
    routed_vias, routed_definitions = read_vias(routed, technology)
    new_vias = []
    for name, definition in routed_definitions.items():
        if name in base_definitions:
            if base_definitions[name] != definition:
                raise DefError(f"via {name} differs between {arguments.base} and {arguments.routed}")
        else:
            new_vias.append(name)

    replacements = {}
    base_items = base["items"]["NETS"]
    routed_items = routed["items"]["NETS"]
    for name in route_nets:
        if name not in base_items:
            raise DefError(f"net {name} is not in {arguments.base}")
        if name not in routed_items:
            raise DefError(f"net {name} is not in {arguments.routed}")
        body = unwired(item_text(base, "NETS", name))
        routed_body = item_text(routed, "NETS", name)
        if "+ ROUTED" not in " ".join(routed_body):
            pins = parse_net(" ".join(routed_body).split(), False, technology, routed_vias, f"{arguments.routed}: {name}").connections
            if len(pins) > 1:
                raise DefError(f"net {name} with {len(pins)} pins was not routed")
            replacements[name] = body
            continue
        replacements[name] = close_item(body) + routing_lines(routed_body, name)
    for name, join in joins.items():
        if name not in base_items:
            raise DefError(f"tapped net {name} is not in {arguments.base}")
        branch = join["branch"]
        if branch not in routed_items:
            raise DefError(f"branch net {branch} is not in {arguments.routed}")
        body = item_text(base, "NETS", name)
        if "+ ROUTED" not in " ".join(body):
            raise DefError(f"tapped net {name} has no wiring in {arguments.base}")
        routing = end_at_via(routing_lines(item_text(routed, "NETS", branch), branch), join)
        routing[0] = routing[0].replace("+ ROUTED", "NEW", 1)
        if join["via"] not in base_vias:
            raise DefError(f"joining via {join['via']} of {name} is not defined")
        bottom = min((layer for layer in base_vias[join["via"]] if technology.types.get(layer) == "ROUTING"), key=technology.index)
        joining = f"      NEW {bottom} ( {join['x']} {join['y']} ) {join['via']}"
        replacements[name] = close_item(body) + [joining] + routing

    lines = base["lines"]
    output = []
    vias_start, vias_end = base["sections"].get("VIAS", (None, None))
    replace_at = {base_items[name][0]: name for name in replacements}
    number = 0
    while number < len(lines):
        if number == vias_start and new_vias:
            count = count_declared(base, "VIAS") + len(new_vias)
            output.append(f"VIAS {count} ;")
            output.extend(lines[vias_start + 1:vias_end])
            for name in new_vias:
                output.append("    " + routed_definitions[name] + " ;")
            number = vias_end
            continue
        if number in replace_at:
            name = replace_at[number]
            output.extend(replacements[name])
            number = base_items[name][1] + 1
            continue
        output.append(lines[number])
        number += 1
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output))
    print(f"splice: {len(route_nets)} routed and {len(joins)} tapped nets written to {arguments.out}"
          + (f", {len(new_vias)} vias added" if new_vias else ""))


def routing_lines(body, name):
    text = "\n".join(body)
    at = text.find("+ ROUTED")
    if at < 0:
        raise DefError(f"net {name} was not routed")
    start = text.rfind("\n", 0, at) + 1
    prefix = text[start:at]
    if prefix.strip():
        raise DefError(f"net {name}: '+ ROUTED' does not start its line")
    return text[start:].split("\n")


def unwired(body):
    """The item without its wiring, which the scratch session replaced."""
    text = "\n".join(body)
    starts = [text.find(keyword) for keyword in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")]
    starts = [start for start in starts if start >= 0]
    if not starts:
        return list(body)
    return (text[:min(starts)].rstrip() + " ;").split("\n")


def close_item(body):
    """The item's lines without its closing ';', so that wiring can follow."""
    body = list(body)
    last = body[-1].rstrip()
    if not last.endswith(";"):
        raise DefError("net item does not end with ';'")
    last = last[:-1].rstrip()
    if last.strip():
        body[-1] = last
    else:
        body.pop()
    return body


# Comparison

def compare(arguments):
    technology = Technology(arguments.tech_lef)
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    route_nets = set(read_route_nets(arguments.route_nets)) if arguments.route_nets else set()
    taps = read_taps(arguments.taps) if arguments.taps else {}
    joins = read_joins(arguments.joins) if arguments.joins else {}
    for name in taps:
        if name not in joins and arguments.joins:
            raise DefError(f"tapped net {name} has no joining via in {arguments.joins}")
    faults = []
    lines = [f"compare {arguments.before}", f"   with {arguments.after}"]
    notes = []

    def fault(message):
        faults.append(message)

    # Sections other than the nets
    before_vias, before_definitions = read_vias(before, technology)
    after_vias, after_definitions = read_vias(after, technology)
    if set(before["sections"]) != set(after["sections"]):
        fault(f"sections differ: {sorted(before['sections'])} against {sorted(after['sections'])}")
    for section, (start, end) in before["sections"].items():
        if section in NET_SECTIONS or section == "VIAS" or section not in after["sections"]:
            continue
        other_start, other_end = after["sections"][section]
        if before["lines"][start:end + 1] != after["lines"][other_start:other_end + 1]:
            fault(f"section {section} differs")
    if outside(before) != outside(after):
        fault("lines outside the sections differ")
    for name, definition in before_definitions.items():
        if after_definitions.get(name) != definition:
            fault(f"via definition {name} changed or was removed")
    added_vias = [name for name in after_definitions if name not in before_definitions]

    # Supply nets
    before_special = read_nets(before, technology, before_vias, "SPECIALNETS")
    after_special = read_nets(after, technology, after_vias, "SPECIALNETS")
    if set(before_special) != set(after_special):
        fault("special nets differ in name")
    special_shapes = 0
    for name, net in before_special.items():
        other = after_special.get(name)
        if other is None:
            continue
        special_shapes += sum(net.shapes.values())
        if (net.connections, net.properties, net.shapes) != (other.connections, other.properties, other.shapes):
            fault(f"special net {name} changed")

    # Signal nets
    before_nets = read_nets(before, technology, before_vias, "NETS")
    after_nets = read_nets(after, technology, after_vias, "NETS")
    if set(before_nets) != set(after_nets):
        missing = sorted(set(before_nets) - set(after_nets))[:5]
        extra = sorted(set(after_nets) - set(before_nets))[:5]
        fault(f"nets differ in name: missing {missing}, new {extra}")
    for name in sorted(route_nets | set(taps)):
        if name not in before_nets:
            fault(f"changed net {name} is not in {arguments.before}")
    held = 0
    held_shapes = 0
    for name, net in before_nets.items():
        other = after_nets.get(name)
        if other is None:
            continue
        if net.connections != other.connections or net.properties != other.properties:
            fault(f"net {name}: connections or properties changed")
        if name in route_nets or name in taps:
            continue
        held += 1
        held_shapes += sum(net.shapes.values())
        if net.shapes != other.shapes:
            lost = net.shapes - other.shapes
            gained = other.shapes - net.shapes
            example = describe(next(iter(lost or gained)))
            fault(f"held net {name} changed: {sum(lost.values())} shapes lost, {sum(gained.values())} gained ({example})")

    # Changed nets: existing wiring kept, new wiring below V5
    allowed = set(arguments.allowed_layers.split(","))
    changed = []
    for name in sorted(route_nets | set(taps)):
        net = before_nets.get(name)
        other = after_nets.get(name)
        if net is None or other is None:
            continue
        lost = net.shapes - other.shapes
        gained = other.shapes - net.shapes
        if lost and name in taps:
            fault(f"tapped net {name} lost {sum(lost.values())} shapes ({describe(next(iter(lost)))})")
        if lost and name in route_nets:
            notes.append(f"routed {name}: {sum(lost.values())} old shapes below V5 replaced")
        # A net that only lost pins can come back on a part of its old wiring
        if name in taps and not gained:
            fault(f"tapped net {name} gained no wiring")
        if name in route_nets and not other.shapes and len(other.connections) > 1:
            fault(f"net {name} has no wiring")
        if not gained and len(other.connections) < 2:
            notes.append(f"routed {name}: {len(other.connections)} pin, no wiring needed")
            continue
        layers = collections.Counter()
        length = collections.Counter()
        for shape, count in (gained if name in taps else other.shapes).items():
            label = layer_label(shape, technology, after_vias)
            layers[label] += count
            length[label] += wire_length(shape) * count
            if label not in allowed:
                fault(f"net {name}: new shape on {label} ({describe(shape)})")
        if name in joins:
            join = joins[name]
            check_join(name, join, net, gained, fault)
            notes.append(f"tapped {name}: joined by {join['via']} at ({join['x'] / 1000:.3f}, {join['y'] / 1000:.3f}) um"
                         f" on its {join['layer']} wiring")
        changed.append((name, "tapped" if name in taps else "routed", layers, length))

    # Everything on V5 and above, every net
    upper_before = collections.Counter()
    upper_after = collections.Counter()
    for nets, upper in ((before_special, upper_before), (before_nets, upper_before),
                        (after_special, upper_after), (after_nets, upper_after)):
        vias = before_vias if upper is upper_before else after_vias
        for name, net in nets.items():
            for shape, count in net.shapes.items():
                if is_upper(shape, technology, vias):
                    upper[(name,) + shape] += count
    if upper_before != upper_after:
        difference = (upper_before - upper_after) + (upper_after - upper_before)
        example = next(iter(difference))
        fault(f"V5 and above: {sum(difference.values())} shapes differ (net {example[0]}: {describe(example[1:])})")

    # Report
    lines.append(f"held nets {held}, their shapes {held_shapes}; special nets {len(before_special)}, their shapes {special_shapes}")
    lines.append(f"shapes on V5 and above: {sum(upper_before.values())} before, {sum(upper_after.values())} after")
    if added_vias:
        lines.append(f"via definitions added: {' '.join(added_vias)}")
    lines.extend(notes)
    for name, kind, layers, length in changed:
        used = " ".join(f"{label}:{layers[label]}" for label in sorted(layers, key=technology.index))
        lengths = " ".join(f"{label} {length[label] / 1000:.3f}" for label in sorted(length, key=technology.index) if length[label])
        lines.append(f"{kind} {name}: {'new' if kind == 'tapped' else 'all'} shapes {used}; wire {sum(length.values()) / 1000:.3f} um ({lengths})")
    for message in faults[:50]:
        lines.append(f"FAULT {message}")
    if len(faults) > 50:
        lines.append(f"FAULT and {len(faults) - 50} more")
    lines.append("COMPARE " + ("PASS" if not faults else f"FAIL ({len(faults)} faults)"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    return 1 if faults else 0


def outside(design):
    """The lines outside every section, blank ones left out."""
    within = bytearray(len(design["lines"]))
    for start, end in design["sections"].values():
        within[start:end + 1] = b"\x01" * (end + 1 - start)
    return [line for number, line in enumerate(design["lines"]) if not within[number] and line.strip()]


# Planted differences, to see the comparison fail

def plant(arguments):
    """Moves one point of a held net's M2 to M5 wiring and one point of a supply shape on M6 or
    above by 1 nm, and names both."""
    design = read_def(arguments.input)
    changed = set(read_route_nets(arguments.route_nets)) | set(read_taps(arguments.taps))
    lines = list(design["lines"])
    planted = []
    for section, pattern in (("NETS", re.compile(r"^(\s+NEW M[2-5] \( )(\d+)( \d+ \) \( \* \d+ \))")),
                             ("SPECIALNETS", re.compile(r"^(\s+NEW M[6-9] \d+ .*?\( )(\d+)( \d+ \))"))):
        found = None
        for name, (first, last) in design["items"][section].items():
            if name in changed:
                continue
            for number in range(first, last + 1):
                match = pattern.match(lines[number])
                if match:
                    found = (name, number, match)
                    break
            if found:
                break
        if not found:
            raise DefError(f"no shape to plant a difference in, in {section}")
        name, number, match = found
        lines[number] = match.group(1) + str(int(match.group(2)) + 1) + match.group(3) + lines[number][match.end():]
        planted.append(f"{section} {name} line {number + 1}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))
    for entry in planted:
        print(f"planted: {entry}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    splice_parser = commands.add_parser("splice", help="put the scratch session's wiring of the changed nets into the base DEF")
    splice_parser.add_argument("--tech-lef", required=True)
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--route-nets", required=True)
    splice_parser.add_argument("--joins", required=True, help="lines NET BRANCH LAYER X Y VIA: the branch of each tapped net and its joining via")
    splice_parser.add_argument("--out", required=True)

    compare_parser = commands.add_parser("compare", help="compare the wiring of two DEFs; exit 1 on any difference outside the changed nets")
    compare_parser.add_argument("--tech-lef", required=True)
    compare_parser.add_argument("--before", required=True)
    compare_parser.add_argument("--after", required=True)
    compare_parser.add_argument("--route-nets")
    compare_parser.add_argument("--taps")
    compare_parser.add_argument("--joins", help="the joining vias, as for splice: each must stand on an existing segment")
    compare_parser.add_argument("--allowed-layers", default="M1,V1,M2,V2,M3,V3,M4,V4,M5")
    compare_parser.add_argument("--report")

    plant_parser = commands.add_parser("plant", help="write a copy with one held signal shape and one supply shape on M6 or above moved")
    plant_parser.add_argument("--input", required=True)
    plant_parser.add_argument("--route-nets", required=True)
    plant_parser.add_argument("--taps", required=True)
    plant_parser.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            splice(arguments)
            return 0
        if arguments.command == "plant":
            return plant(arguments)
        return compare(arguments)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco_def {arguments.command}: {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
