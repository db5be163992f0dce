#!/usr/bin/env python3
"""Cells and cell area of a csi_top netlist by unit.

    python3 scripts/unit_cells.py NETLIST.v

A netlist synthesized with its units kept as modules (make unit-cells) counts each unit's module
with the modules inside it. In a flat netlist only registers keep their unit's name, so the
combinational cells count under top. Areas come from the kit's LEF sizes.
"""
import glob
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: unit_cells.py NETLIST.v")

# Cell sizes of the kit's standard cells and SRAMs
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
sizes = {}
for path in glob.glob(os.path.join(platform, "*.lef")):
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = float(words[1]) * float(words[3])
if not sizes:
    sys.exit(f"unit_cells: no LEF sizes under {platform}")

# Instances of each module: (master, name)
modules = {}
current = None
header = re.compile(r"^\s*module\s+(\\\S+|\S+?)\s*[(;#]")
instance = re.compile(r"^\s*(\\\S+|[A-Za-z][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
for line in open(sys.argv[1]):
    match = header.match(line)
    if match:
        current = match.group(1).lstrip("\\")
        modules[current] = []
        continue
    match = instance.match(line)
    if current and match and match.group(1) not in keywords:
        modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
if "csi_top" not in modules:
    sys.exit("unit_cells: no module csi_top")


def totals(module, seen=()):
    """Standard cells and their area inside a module, its kept modules included"""
    if module in seen:
        sys.exit(f"unit_cells: module {module} contains itself")
    cells, area = 0, 0.0
    for master, name in modules[module]:
        if master in modules:
            inner_cells, inner_area = totals(master, seen + (module,))
            cells += inner_cells
            area += inner_area
        elif master in sizes:
            cells += 1
            area += sizes[master]
        else:
            sys.exit(f"unit_cells: no size for {master} ({name})")
    return cells, area


# Units are the top's instances of kept modules; flat names count by their first level
rows = {}
for master, name in modules["csi_top"]:
    if master in modules:
        cells, area = totals(master)
        unit = f"{name} ({master})"
    else:
        cells, area = 1, sizes.get(master)
        if area is None:
            sys.exit(f"unit_cells: no size for {master} ({name})")
        unit = name.split(".")[0] if "." in name else "top"
    old_cells, old_area = rows.get(unit, (0, 0.0))
    rows[unit] = (old_cells + cells, old_area + area)

print(f"{'unit':<40} {'cells':>8} {'area um2':>10}")
for unit in sorted(rows, key=lambda key: -rows[key][0]):
    print(f"{unit:<40} {rows[unit][0]:>8} {rows[unit][1]:>10.1f}")
print(f"{'total':<40} {sum(row[0] for row in rows.values()):>8} {sum(row[1] for row in rows.values()):>10.1f}")

# Lanes inside the array, one line each
for master, name in modules["csi_top"]:
    if master not in modules:
        continue
    for inner_master, inner_name in modules[master]:
        if inner_master in modules and re.search(r"gen_lane", inner_name):
            cells, area = totals(inner_master)
            print(f"  {name}.{inner_name} ({inner_master}): {cells} cells, {area:.1f} um2")
