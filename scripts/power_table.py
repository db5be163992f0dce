#!/usr/bin/env python3
"""Power of a sign-off run by unit and group, from its instances.tsv and final netlist.

Groups follow the timer's power report: SRAMs, clock network, sequential and combinational
cells. The SRAMs' fixed power from the limits file is added on top of their Liberty power,
as the sign-off does, and leakage is given apart as a share of the total. Cells that the flow
added outside the hierarchy go to the unit that most of their loads belong to.
"""

import argparse
import collections
import json
import re
import sys
import tomllib

UNITS = [
    ("capture", r"u_capture\."),
    ("channel buffer", r"u_chan_buf\."),
    ("port selector", r"u_port_sel\."),
    # lanes 0 to 7: csi has four, csi8 eight, and a lane that is not there has no rows
    ("lane 0", r"u_mac_array\.gen_lane\[0\]\."),
    ("lane 1", r"u_mac_array\.gen_lane\[1\]\."),
    ("lane 2", r"u_mac_array\.gen_lane\[2\]\."),
    ("lane 3", r"u_mac_array\.gen_lane\[3\]\."),
    ("lane 4", r"u_mac_array\.gen_lane\[4\]\."),
    ("lane 5", r"u_mac_array\.gen_lane\[5\]\."),
    ("lane 6", r"u_mac_array\.gen_lane\[6\]\."),
    ("lane 7", r"u_mac_array\.gen_lane\[7\]\."),
    ("MAC array control", r"u_mac_array\."),
    ("DFT weights", r"u_dft_weight\."),
    ("delay selector", r"u_delay_sel\."),
    ("coefficient buffer", r"u_coef_buf\."),
    ("projection buffer", r"u_proj_buf\."),
    ("quantizer", r"u_quant\."),
    ("sequencer", r"u_report_seq\."),
    ("registers", r"u_(regs|cfg_bridge)\."),
    ("control", r"u_ctrl\."),
    ("resets", r"u_(core|cfg)_reset\."),
]
CLOCK_TREE = "clock tree"
PORTS = "ports"
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "rd_out"}
GROUPS = ["SRAM clock and access", "SRAM fixed", "sequential", "combinational", "clock tree"]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text.split(";")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for statement in body:
        match = pattern.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--detail", help="write a second table of the widest register groups here")
    args = parser.parse_args()

    macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    figures = json.load(open(args.report)).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{args.report} has no figure {key}")

    netlist = read_netlist(args.netlist)

    # Clock network: nets reached from the clock ports through buffers, inverters and gates
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net].append(name)
            else:
                loads[net].append((name, pin))
    clock_nets = {"clk_core", "clk_cfg"}
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, pins = netlist[name]
            through = (re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A") or \
                      (cell.startswith("ICG") and pin == "CLK")
            if not through:
                continue
            out = pins.get("GCLK" if cell.startswith("ICG") else "Y")
            if out and out not in clock_nets:
                clock_nets.add(out)
                frontier.append(out)

    def is_clock_cell(name):
        cell, pins = netlist[name]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        return bool(outputs) and all(net in clock_nets for net in outputs)

    # Units of flat cells by their loads, through other flat cells
    unit_cache = {}

    def flat_unit(name):
        if name in unit_cache:
            return unit_cache[name]
        votes = collections.Counter()
        seen = {name}
        frontier = [name]
        while frontier and sum(votes.values()) < 64:
            current = frontier.pop(0)
            cell, pins = netlist[current]
            for pin, net in pins.items():
                if net not in drivers or current not in drivers[net]:
                    continue
                for load, _ in loads[net]:
                    unit = unit_of(load)
                    if unit:
                        votes[unit] += 1
                    elif load not in seen:
                        seen.add(load)
                        frontier.append(load)
        unit = votes.most_common(1)[0][0] if votes else PORTS
        unit_cache[name] = unit
        return unit

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = 0.0
    registers = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(args.instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"short line in {args.instances}: {line!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leak, total = (float(value) * 1e3 for value in fields[2:6])
            rows += 1
            leakage += leak
            if name not in netlist and not re.match(r"(FILLER|TAP|DECAP|PHY)", name):
                fail(f"{name} is not in {args.netlist}")
            unit = unit_of(name)
            if cell in macro_mw:
                table[unit or PORTS]["SRAM clock and access"] += total
                table[unit or PORTS]["SRAM fixed"] += macro_mw[cell]
                continue
            if total == 0.0:
                continue
            if is_clock_cell(name):
                group = "clock tree"
                if unit is None:
                    unit = CLOCK_TREE
            elif re.match(r"(S?DFF|SDF|DHL|DLL|ICG|ASYNC)", cell):
                group = "sequential"
            else:
                group = "combinational"
            if unit is None:
                unit = flat_unit(name)
            table[unit][group] += total
            if group == "sequential":
                register = re.sub(r"(\[\d+\])*\$.*$", "", name)
                register = re.sub(r"\[\d+\]$", "", register)
                registers[register][0] += 1
                registers[register][1] += total

    if rows == 0:
        fail(f"{args.instances} has no instances")

    # Totals against the run's own figures
    totals = {group: sum(row[group] for row in table.values()) for group in GROUPS}
    total = sum(totals.values())
    checks = [
        ("power_mw", total, figures["power_mw"]),
        ("macro_power_mw", totals["SRAM clock and access"] + totals["SRAM fixed"], figures["macro_power_mw"]),
        ("clock_power_mw", totals["clock tree"], figures["clock_power_mw"]),
        ("sequential_power_mw", totals["sequential"], figures["sequential_power_mw"]),
        ("combinational_power_mw", totals["combinational"], figures["combinational_power_mw"]),
    ]
    mismatch = [f"{key} {ours:.3f} against {theirs:.3f}" for key, ours, theirs in checks
                if abs(ours - theirs) > 0.05]

    order = [unit for unit, _ in UNITS] + [CLOCK_TREE, PORTS]
    width = max(len(unit) for unit in order)
    line = "=" * width + " " + " ".join(["=" * 9] * (len(GROUPS) + 1))
    print(line)
    print(f"{'Unit':<{width}} " + " ".join(f"{label:>9}" for label in
                                            ["SRAM clk", "SRAM fix", "seq", "comb", "clock", "total"]))
    print(line)
    for unit in order:
        row = table.get(unit)
        if not row:
            continue
        values = [row[group] for group in GROUPS]
        print(f"{unit:<{width}} " + " ".join(f"{value:9.2f}" for value in values) + f" {sum(values):9.2f}")
    print(line)
    values = [totals[group] for group in GROUPS]
    print(f"{'total':<{width}} " + " ".join(f"{value:9.2f}" for value in values) + f" {total:9.2f}")
    print(line)
    print(f"\nLeakage, inside the groups above: {leakage:.2f} mW. Run's power_mw: {figures['power_mw']:.2f}.")

    if args.detail:
        with open(args.detail, "w") as stream:
            for register, (count, power) in sorted(registers.items(), key=lambda item: -item[1][1])[:60]:
                stream.write(f"{power:8.3f} mW {count:6d} flops  {register}\n")

    if mismatch:
        fail("groups do not add up to the run's figures: " + "; ".join(mismatch))


if __name__ == "__main__":
    main()
