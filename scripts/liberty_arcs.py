#!/usr/bin/env python3
"""Ranges of the port arcs of csi_top's Liberty views, for the integration notes."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("est_* inputs", lambda port, direction: port.startswith("est_") and direction == "input"),
    ("est_ready", lambda port, direction: port == "est_ready"),
    ("rpt_ready", lambda port, direction: port == "rpt_ready"),
    ("rpt_* output", lambda port, direction: port.startswith("rpt_") and direction == "output"),
    ("cfg_* inputs", lambda port, direction: port.startswith("cfg_") and direction == "input"),
    ("cfg_* output", lambda port, direction: port.startswith("cfg_") and direction == "output"),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def block(text, start):
    """The text between the brace after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def interpolate(axis, value):
    """Index below value and the weight of the one above, clamped to the table."""
    if value <= axis[0] or len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(table, first_axis, second_axis, first, second):
    row, row_weight = interpolate(first_axis, first)
    column, column_weight = interpolate(second_axis, second)
    width = len(second_axis)

    def at(r, c):
        return table[r * width + c] if width > 1 else table[r]

    if len(first_axis) == 1:
        return at(0, column) * (1 - column_weight) + at(0, min(column + 1, width - 1)) * column_weight
    low = at(row, column) * (1 - column_weight) + at(row, min(column + 1, width - 1)) * column_weight
    high = at(row + 1, column) * (1 - column_weight) + at(row + 1, min(column + 1, width - 1)) * column_weight
    return low * (1 - row_weight) + high * row_weight


def arcs(path, clock_slew, data_slew, load):
    """(port, direction, arc, value) for every timing group of a clock at the given point."""
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = block(text, match.end())
        variables = re.findall(r"variable_\d\s*:\s*(\w+);", body)
        indices = [numbers(values) for values in re.findall(r'index_\d\s*\("([^"]*)"\)', body)]
        templates[match.group(1)] = list(zip(variables, indices))
    result = []
    for match in re.finditer(r'(?<!pg_)pin\("([\w\[\]]+)"\)', text):
        port = match.group(1).split("[")[0]
        body = block(text, match.end())
        direction = re.search(r"direction\s*:\s*(\w+);", body).group(1)
        for timing in re.finditer(r"timing\(\)", body):
            group = block(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+);", group).group(1)
            if not kind.startswith(("setup", "hold", "rising_edge", "falling_edge")):
                continue
            values = []
            for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)", group):
                table_text = block(group, table.end())
                table_values = numbers(re.search(r'values\s*\(([^)]*)\)', table_text).group(1))
                if table.group(2) == "scalar":
                    values.append(table_values[0])
                    continue
                axes = templates[table.group(2)]
                point = []
                for variable, _ in axes:
                    if variable == "related_pin_transition" or variable == "input_net_transition":
                        point.append(clock_slew)
                    elif variable == "constrained_pin_transition":
                        point.append(data_slew)
                    else:
                        point.append(load)
                if len(axes) == 1:
                    axes = axes + [("none", [0.0])]
                    point.append(0.0)
                values.append(lookup(table_values, axes[0][1], axes[1][1], point[0], point[1]))
            if values:
                result.append((port, direction, kind, values))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", nargs="+", help="Liberty views, one column each")
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--data-slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=4.0)
    arguments = parser.parse_args()

    columns = []
    for view in arguments.views:
        found = arcs(view, arguments.clock_slew, arguments.data_slew, arguments.load)
        rows = {}
        for name, member in GROUPS:
            figures = {"setup": [], "hold": [], "early": [], "late": []}
            outputs = {}
            for port, direction, kind, values in found:
                if not member(port, direction):
                    continue
                if kind.startswith(("setup", "hold")):
                    figures[kind.split("_")[0]].append(max(values))
                elif kind in ("rising_edge", "falling_edge"):
                    outputs.setdefault(port, []).append(values)
            # An output has an early and a late group of arcs; the early one has the lower delays
            for groups in outputs.values():
                groups.sort(key=lambda values: sum(values) / len(values))
                figures["early"].append(min(groups[0]))
                figures["late"].append(max(groups[-1]))
            for arc, picked in figures.items():
                if picked:
                    rows[name, arc] = (min(picked), max(picked))
        columns.append(rows)

    keys = []
    for rows in columns:
        keys += [key for key in rows if key not in keys]
    if not keys:
        print("liberty_arcs: no arcs found", file=sys.stderr)
        return 1
    order = {name: index for index, (name, _) in enumerate(GROUPS)}
    arc_order = {"setup": 0, "hold": 1, "early": 2, "late": 3}
    keys.sort(key=lambda key: (order[key[0]], arc_order[key[1]]))
    for name, arc in keys:
        cells = []
        for rows in columns:
            if (name, arc) not in rows:
                cells.append("--")
                continue
            low, high = rows[name, arc]
            cells.append(f"{low:.0f}" if round(low) == round(high) else f"{low:.0f} to {high:.0f}")
        print(f"{name:<13}{arc:<7}" + "".join(f"{cell:<13}" for cell in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
