#!/usr/bin/env python3
"""Pin list of a final DEF as a reStructuredText page: a summary by edge, then every signal pin."""

import argparse
import hashlib
import os
import sys
import textwrap

EDGES = ("west", "north", "east", "south")

# Each DEF orientation as a map of a pin shape's corner about the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# Pin keywords read past, with the number of values after each. DIRECTION and USE are recorded.
SKIPPED = {"NET": 1, "DIRECTION": 1, "USE": 1, "SPECIAL": 0, "PORT": 0}


class DefError(Exception):
    pass


def read_header_and_pins(path):
    """Database units, die box and the tokens of each PINS entry, read up to END PINS."""
    units = None
    die = None
    declared = None
    entries = []
    tokens = None
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if tokens is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        raise DefError("line %d: the die is not a rectangle" % number)
                    die = tuple(points)
                elif words[0] == "PINS":
                    declared = int(words[1])
                    tokens = []
                continue
            if words[:2] == ["END", "PINS"]:
                if tokens:
                    raise DefError("line %d: the last pin entry has no closing ;" % number)
                break
            for word in words:
                if word == ";":
                    entries.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
        else:
            raise DefError("no PINS section, or no END PINS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line before PINS")
    if die is None:
        raise DefError("no DIEAREA line before PINS")
    if len(entries) != declared:
        raise DefError("PINS declares %d pins, the section holds %d" % (declared, len(entries)))
    return units, die, entries


def parse_pin(tokens):
    """Name, direction, use, shapes and placement of one PINS entry."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("a pin entry does not start with '- NAME': %s" % " ".join(tokens[:6]))
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": [], "places": []}
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            index += 1
            continue
        if word in SKIPPED:
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            index += 1 + SKIPPED[word]
            continue
        if word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [tokens[index + offset] for offset in (0, 1, 2, 3, 4, 5, 6, 7)]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise DefError("pin %s: a LAYER shape is not two points" % pin["name"])
            pin["shapes"].append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            index += 8
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError("pin %s: a placement is not one point" % pin["name"])
            pin["places"].append((int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))
            index += 6
            continue
        raise DefError("pin %s: keyword %s is not read by this script" % (pin["name"], word))
    return pin


def signal_pin_on_edge(pin, die):
    """Edge, layer and centre of a signal pin that lies on exactly one die edge."""
    name = pin["name"]
    if len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
        raise DefError("pin %s has %d shapes and %d placements, one of each is read"
                       % (name, len(pin["shapes"]), len(pin["places"])))
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    origin_x, origin_y, orientation = pin["places"][0]
    if orientation not in ORIENTATIONS:
        raise DefError("pin %s: orientation %s is not a DEF orientation" % (name, orientation))
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    left = origin_x + min(x for x, y in corners)
    right = origin_x + max(x for x, y in corners)
    bottom = origin_y + min(y for x, y in corners)
    top = origin_y + max(y for x, y in corners)
    die_left, die_bottom, die_right, die_top = die
    if left < die_left or right > die_right or bottom < die_bottom or top > die_top:
        raise DefError("pin %s reaches outside the die" % name)
    touched = [edge for edge, touches in zip(EDGES, (left == die_left, top == die_top,
                                                     right == die_right, bottom == die_bottom)) if touches]
    if len(touched) != 1:
        raise DefError("pin %s touches %s of the die's edges, it must touch one"
                       % (name, " and ".join(touched) if touched else "none"))
    edge = touched[0]
    if edge in ("west", "east"):
        return edge, layer, "y", (bottom + top) / 2 - die_bottom, (right - left, top - bottom)
    return edge, layer, "x", (left + right) / 2 - die_left, (right - left, top - bottom)


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def microns(value, units):
    return "%.3f" % (value / units)


def page(path, title, units, die, pins):
    digest = hashlib.sha256()
    with open(path, "rb") as def_file:
        for block in iter(lambda: def_file.read(1 << 20), b""):
            digest.update(block)
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    supply = [pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] is None:
            raise DefError("pin %s has no direction" % pin["name"])
        signals.append((pin, *signal_pin_on_edge(pin, die)))
    if not signals:
        raise DefError("the DEF holds no signal pin")
    signals.sort(key=lambda item: (EDGES.index(item[1]), item[4], item[0]["name"]))

    lines = [".. Generated by scripts/pin_list.py (make pin-list) from %s, sha256 %s. Do not edit."
             % (path, digest.hexdigest()[:12]), "", title, "=" * len(title), ""]
    text = ("The die is %s x %s um. Each offset runs from the die's lower-left corner to the "
            "centre of the pin, along y on the west and east edges and along x on the north and "
            "south edges." % (width, height))
    if supply:
        text += " The supply pins (%s) are not listed." % ", ".join(sorted(supply))
    lines += textwrap.wrap(text, 79) + [""]

    summary = []
    for edge in EDGES:
        on_edge = [item for item in signals if item[1] == edge]
        if not on_edge:
            continue
        offsets = [item[4] for item in on_edge]
        steps = [after - before for before, after in zip(offsets, offsets[1:])]
        shapes = sorted({"%s x %s" % (microns(size[0], units), microns(size[1], units)) for *_, size in on_edge})
        summary.append((edge, " ".join(sorted({item[2] for item in on_edge})), len(on_edge),
                        on_edge[0][3], microns(offsets[0], units), microns(offsets[-1], units),
                        microns(min(steps), units) if steps else "--", ", ".join(shapes)))
    lines += table(("edge", "layer", "pins", "along", "first (um)", "last (um)", "least pitch (um)",
                    "shape, x by y (um)"), summary)
    lines += [""]

    rows = [(pin["name"], pin["direction"].lower(), edge, layer, along, microns(offset, units))
            for pin, edge, layer, along, offset, size in signals]
    lines += table(("pin", "direction", "edge", "layer", "along", "offset (um)"), rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("--title", default="Pins", help="title of the page")
    parser.add_argument("--out", help="page to write; standard output if left out")
    arguments = parser.parse_args()

    try:
        units, die, entries = read_header_and_pins(arguments.def_file)
        pins = [parse_pin(tokens) for tokens in entries]
        text = page(arguments.def_file, arguments.title, units, die, pins)
    except (OSError, ValueError, IndexError, DefError) as error:
        sys.exit("pin_list.py: %s: %s" % (arguments.def_file, error))

    # The page is written only once it is complete, so a failed run leaves the old page in place
    if arguments.out:
        temporary = arguments.out + ".tmp"
        with open(temporary, "w") as out:
            out.write(text)
        os.replace(temporary, arguments.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
