#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist from each scan_in to its scan_out."""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<punctuation>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files, as {cell: {pin: direction}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell is not None and len(words) > 1:
                    pin = words[1]
                    cells[cell][pin] = "INOUT"
                elif words[0] == "DIRECTION" and cell is not None and pin is not None:
                    cells[cell][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    if not cells:
        raise NetlistError("no macros in the LEF files")
    return cells


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: unexpected character {match.group()!r}")
        yield kind, match.group(), match.start()


class Netlist:
    """One flat module: ports, instances and the connectivity of every net bit."""

    def __init__(self, path, lef_pins):
        with open(path) as source:
            self.text = source.read()
        self.lef_pins = lef_pins
        self.ports = {}
        self.port_bits = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.parse()
        self.connect()

    # Parser
    def error(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise NetlistError(f"line {line}: {message}")

    def next(self):
        kind, value, self.position = next(self.stream, ("end", "", len(self.text)))
        return kind, value

    def peek(self):
        if self.lookahead is None:
            self.lookahead = self.next()
        return self.lookahead

    def take(self, expected=None):
        if self.lookahead is not None:
            token, self.lookahead = self.lookahead, None
        else:
            token = self.next()
        if token[0] == "end":
            self.error("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.error(f"expected {expected!r}, found {token[1]!r}")
        return token

    def parse(self):
        self.stream = tokens(self.text)
        self.position = 0
        self.lookahead = None
        modules = 0
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                self.error(f"unexpected {value!r} outside a module")
            modules += 1
            if modules > 1:
                self.error("more than one module: the netlist must be flat")
            self.parse_module()
        if modules == 0:
            raise NetlistError("no module in the netlist")

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_module(self):
        self.name = self.take()[1]
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(value)
            elif value == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif kind in ("name", "escaped"):
                self.parse_instance(value)
            else:
                self.error(f"unexpected {value!r}")

    def parse_declaration(self, direction):
        bits = self.parse_range()
        while True:
            name = self.take()[1]
            if bits is not None:
                self.widths[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if self.take()[1] == ";":
                return

    def bit_names(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def parse_expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            if "'" not in value:
                self.error(f"bare number {value} in a connection")
            size, digits = value.split("'")
            base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"h": 16, "o": 8, "d": 10}[base])
                digits = format(number, "b")
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if kind not in ("name", "escaped"):
            self.error(f"unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return self.bit_names(value)

    def parse_instance(self, cell):
        name = self.take()[1]
        if name == "#":
            self.error(f"parameters on an instance of {cell}")
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.parse_expression()
                self.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(f"instance {name} twice")
        self.instances[name] = (cell, pins)

    # Connectivity
    def root(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assign loop at {bit}")
        return bit

    def direction(self, cell, pin):
        pins = self.lef_pins.get(cell)
        if pins is None:
            raise NetlistError(f"cell {cell} is in no LEF file")
        if pin not in pins:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return pins[pin]

    def connect(self):
        self.drivers = {}
        self.sinks = {}
        for port, direction in self.ports.items():
            for bit in self.bit_names(port):
                net = self.root(bit)
                self.port_bits[bit] = direction
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.sinks.setdefault(net, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, bit in pins.items():
                net = self.root(bit)
                if self.direction(cell, pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise NetlistError(f"net {net} has {len(drivers)} drivers")

    def net_of(self, instance, pin):
        bit = self.instances[instance][1].get(pin)
        return None if bit is None else self.root(bit)

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def single_input(self, instance):
        cell, pins = self.instances[instance]
        inputs = [pin for pin in pins if self.direction(cell, pin) == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def output_of(self, instance):
        cell, pins = self.instances[instance]
        outputs = [pin for pin in pins if self.direction(cell, pin) == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def is_scan_flop(self, instance):
        pins = self.lef_pins.get(self.instances[instance][0], {})
        return "SI" in pins and "SE" in pins

    # A spare flop: data, scan input and scan enable from tie cells, output without a load. A
    # change that uses it makes it a register like any other, which belongs in a chain.
    def is_spare(self, instance):
        for pin in ("D", "SI", "SE"):
            net = self.net_of(instance, pin)
            driver = None if net is None else self.driver(net)
            if driver is None or driver[0] == "port" or not self.instances[driver[0]][0].startswith("TIE"):
                return False
        output = self.net_of(instance, "QN")
        return output is None or not self.sinks.get(output)

    # The driving port of a net through buffers and inverters, and clock gates where asked
    def source_port(self, net, through_gates=False):
        inversions = 0
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "port":
                return pin, inversions
            cell = self.instances[instance][0]
            if through_gates and CLOCK_GATE.match(cell):
                net = self.net_of(instance, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions += 1
                net = self.net_of(instance, self.single_input(instance))
            else:
                return f"{instance} ({cell})", inversions
            if net is None:
                return None, inversions
        raise NetlistError(f"no source within 256 stages of {net}")


def reach(netlist, net):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    targets = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inversions = queue.pop()
        for instance, pin in netlist.sinks.get(current, []):
            if instance == "port":
                targets.append(("port", pin, inversions))
                continue
            cell = netlist.instances[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                output = netlist.output_of(instance)
                following = netlist.net_of(instance, output) if output else None
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inversions + (1 if INVERTER.match(cell) else 0)))
            elif pin == "SI" and netlist.is_scan_flop(instance):
                targets.append(("flop", instance, inversions))
    return targets


def trace(netlist, index):
    """The flops of chain index in shift order, with the chain's inversion count."""
    scan_in = f"scan_in[{index}]"
    if netlist.port_bits.get(scan_in) != "input":
        raise NetlistError(f"no input port {scan_in}")
    net = netlist.root(scan_in)
    flops = []
    seen = set()
    inversions = 0
    where = scan_in
    while True:
        targets = [target for target in reach(netlist, net) if target[0] == "flop" or target[1].startswith("scan_out")]
        if not targets:
            raise NetlistError(f"cut after {where}, position {len(flops)}: reaches no SI and no scan_out")
        if len(targets) > 1:
            named = ", ".join(target[1] for target in targets[:4])
            raise NetlistError(f"forks after {where}, position {len(flops)}, to {named}")
        kind, name, path_inversions = targets[0]
        inversions += path_inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"ends at {name}")
            return flops, inversions
        if name in seen:
            raise NetlistError(f"loops back to {name}")
        seen.add(name)
        flops.append(name)
        output = "QN" if "QN" in netlist.instances[name][1] else "Q"
        if output == "QN":
            inversions += 1
        net = netlist.net_of(name, output)
        if net is None:
            raise NetlistError(f"{name} has no {output} net")
        where = name


def parse_clocks(specs, chains):
    clocks = {}
    for spec in specs:
        port, _, indices = spec.partition(":")
        for part in indices.split(","):
            first, _, last = part.partition("-")
            for index in range(int(first), int(last or first) + 1):
                clocks[index] = port
    missing = [index for index in range(chains) if index not in clocks]
    if missing:
        raise NetlistError(f"no clock given for chains {missing}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--clock", action="append", default=None,
                        help="PORT:INDICES, such as clk_core:0-15 (default clk_core:0-15 and clk_cfg:16)")
    parser.add_argument("--lef", action="append", help="LEF files (default: every LEF of the ASAP7 platform)")
    parser.add_argument("--table", help="write 'index clock length inversion' lines here")
    parser.add_argument("--svh", help="write the chain table as SystemVerilog parameters here")
    parser.add_argument("--list", help="write every chain's flops in shift order here")
    arguments = parser.parse_args()

    failures = 0
    try:
        lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
        netlist = Netlist(arguments.netlist, read_lef_pins(lefs))
        clocks = parse_clocks(arguments.clock or ["clk_core:0-15", "clk_cfg:16"], arguments.chains)
        scan_flops = sorted(name for name in netlist.instances if netlist.is_scan_flop(name) and not netlist.is_spare(name))
        spares = sum(1 for name in netlist.instances if netlist.is_scan_flop(name) and netlist.is_spare(name))
        print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, {spares} spare flops")

        # Chains
        table = []
        chained = {}
        flop_lists = {}
        for index in range(arguments.chains):
            try:
                flops, inversions = trace(netlist, index)
            except NetlistError as fault:
                print(f"chain {index} FAIL {fault}")
                failures += 1
                continue
            problems = []
            domains = {}
            for flop in flops:
                if flop in chained:
                    problems.append(f"{flop} also in chain {chained[flop]}")
                chained[flop] = index
                port, clock_inversions = netlist.source_port(netlist.net_of(flop, "CLK"), through_gates=True)
                domains.setdefault((port, clock_inversions % 2), []).append(flop)
            if list(domains) != [(clocks[index], 0)]:
                seen = ", ".join(f"{len(members)} on {port}{' inverted' if inverted else ''}" for (port, inverted), members in domains.items())
                problems.append(f"clocks: {seen}, wanted {clocks[index]}")
            parity = "inverting" if inversions % 2 else "non-inverting"
            verdict = "ok" if flops and not problems else "FAIL"
            if not flops:
                problems.append("no flop")
            print(f"chain {index} {clocks[index]} length {len(flops)} {parity} {verdict}" + (f": {'; '.join(problems)}" if problems else ""))
            failures += bool(problems)
            table.append((index, clocks[index], len(flops), inversions % 2))
            flop_lists[index] = flops

        # Shift enable of every scan flop
        wrong_enable = []
        for flop in scan_flops:
            port, inversions = netlist.source_port(netlist.net_of(flop, "SE"))
            if port != "scan_en" or inversions % 2:
                wrong_enable.append(f"{flop} from {port}")
        print(f"scan_enable {len(scan_flops) - len(wrong_enable)} of {len(scan_flops)} SE pins on scan_en "
              + ("ok" if not wrong_enable else f"FAIL: {', '.join(wrong_enable[:5])}"))
        failures += bool(wrong_enable)

        unchained = [flop for flop in scan_flops if flop not in chained]
        print(f"unchained_flops {len(unchained)} " + ("ok" if not unchained else f"FAIL: {', '.join(unchained[:5])}"))
        failures += bool(unchained)
    except (NetlistError, OSError, ValueError) as fault:
        print(f"scan_chains FAIL {fault}")
        return 2

    # Tables for the shift simulation
    if arguments.table:
        with open(arguments.table, "w") as out:
            for row in table:
                out.write(" ".join(str(item) for item in row) + "\n")
    if arguments.svh and not failures:
        with open(arguments.svh, "w") as out:
            out.write(f"localparam int CHAINS = {arguments.chains};\n")
            out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(row[2]) for row in table) + "};\n")
            out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(row[3]) for row in table) + "};\n")
            out.write("localparam bit CHAIN_ON_CFG [CHAINS] = '{" + ", ".join("1" if row[1] == "clk_cfg" else "0" for row in table) + "};\n")
    if arguments.list:
        with open(arguments.list, "w") as out:
            for index, flops in flop_lists.items():
                out.write(f"chain {index} {len(flops)}\n")
                out.writelines(f"  {flop}\n" for flop in flops)

    total = sum(row[2] for row in table)
    print(f"scan_chains {len(table)} of {arguments.chains} traced, {total} flops " + ("ok" if not failures else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
