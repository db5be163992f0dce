"""Plants one fault in each copy of a reduced DEF of csi_top: python3 plant_layout.py BASE.def REDUCED.def OUT_DIR

Writes one DEF per fault and faults.txt, a line per copy with the file, the item of the revision
check that must fail and the name that its line must show (- for none).
"""
import os
import re
import sys

base_path, reduced_path, out = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(out, exist_ok=True)
NEAR = 500
PIN = re.compile(r"^    - (\S+) \+ NET [^\n]*\n(?:(?!    - )[^\n]*\n)*", re.M)
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"{path}: no DIEAREA")
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = {}
    for block in PIN.finditer(text, start + 1, end + 1):
        if "USE SIGNAL" not in block.group(0).split("\n")[0]:
            continue
        shape = SHAPE.search(text, block.start(), block.end())
        place = PLACE.search(text, block.start(), block.end())
        if not shape or not place:
            sys.exit(f"{path}: pin {block.group(1)} has no shape or place")
        layer = shape.group(1)
        box = tuple(int(value) for value in shape.group(2, 3, 4, 5))
        x, y = int(place.group(1)), int(place.group(2))
        pins[block.group(1)] = {"layer": layer, "shape": box, "x": x, "y": y, "span": (place.start(1), place.end(2)),
                                "box": (x + box[0], y + box[1], x + box[2], y + box[3])}
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return text, tuple(int(value) for value in die.groups()), pins


def placed_at(text, start, end, x, y):
    return text[:start] + f"{x} {y}" + text[end:]


def write(name, text, item, target):
    open(os.path.join(out, name), "w").write(text)
    manifest.append(f"{name} {item} {target}")
    print(f"{name}: {item} must fail on {target}")


_, _, base_pins = read(base_path)
text, die, pins = read(reduced_path)
manifest = []
north = sorted((pin["x"], name) for name, pin in pins.items() if pin["box"][1] > die[3] - NEAR)
west = sorted(name for name, pin in pins.items() if pin["box"][0] < die[0] + NEAR)
if len(north) < 12 or not west:
    sys.exit(f"{reduced_path}: {len(north)} north and {len(west)} west pins")

# An SRAM moved by 1 um
sram = re.search(r"^(    - (\S+) fakeram\w+ \+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", text, re.M)
if not sram:
    sys.exit(f"{reduced_path}: no SRAM")
write("sram_moved.def", placed_at(text, sram.start(3), sram.end(4), int(sram.group(3)) + 1000, sram.group(4)),
      "srams", sram.group(2))

# A north pin's x shifted by 0.144 um
name = north[len(north) // 2][1]
pin = pins[name]
write("north_pin_x.def", placed_at(text, *pin["span"], pin["x"] + 144, pin["y"]), "north_pin_x", name)

# Two north pins of the same layer and shape swapped
first = pins[north[3][1]]
second_name = next(name for _, name in north[8:] if pins[name]["shape"] == first["shape"] and pins[name]["layer"] == first["layer"])
second = pins[second_name]
swapped = placed_at(text, *second["span"], first["x"], first["y"])
swapped = placed_at(swapped, *first["span"], second["x"], second["y"])
write("north_pins_swapped.def", swapped, "north_pin_x", north[3][1])

# A west pin moved up by 0.432 um
name = west[len(west) // 2]
pin = pins[name]
write("west_pin_moved.def", placed_at(text, *pin["span"], pin["x"], pin["y"] + 432), "side_pins", name)

# A north pin left at its base place
name = north[-3][1]
if name not in base_pins:
    sys.exit(f"{base_path}: no pin {name}")
write("north_pin_not_moved.def", placed_at(text, *pins[name]["span"], base_pins[name]["x"], base_pins[name]["y"]),
      "north_pin_shift", name)

# A die 1 nm taller than 0.94 of the base's
die_line = re.search(r"^DIEAREA .*$", text, re.M)
taller = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3] + 1} ) ;"
write("die_height.def", text[:die_line.start()] + taller + text[die_line.end():], "die_height", "-")

# A row whose top is 0.1 um over the reduced core top, in the north margin
first_row = re.search(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) (DO .*)$", text, re.M)
if not first_row:
    sys.exit(f"{reduced_path}: no row")
core_top = die[3] - 1080
extra_row = f"ROW ROW_MARGIN {first_row.group(2)} {first_row.group(3)} {core_top - 170} N {first_row.group(6)}\n"
write("row_in_margin.def", text[:first_row.start()] + extra_row + text[first_row.start():], "core_margin", "ROW_MARGIN")

open(os.path.join(out, "faults.txt"), "w").write("\n".join(manifest) + "\n")
