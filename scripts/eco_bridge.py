#!/usr/bin/env python3
"""ECO netlist with its added registers held at a value, for comparison with the netlist before it.

Each added register is taken out. Its output net is driven by a tie cell at the held value, and
the scan input that it fed takes the register's own scan input again, so the chain is the one
before the ECO. Held at the value under which the patched logic does what the old logic did (set,
for the written flags of ECO 1), the result must be equal to the netlist before the ECO at every
compare point, scan included.

usage: eco_bridge.py ECO.v TARGET.json OUT.v [HELD]   (HELD: 1, the default, or 0)
"""

import json
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"eco_bridge FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: eco_bridge.py ECO.v TARGET.json OUT.v [HELD]")
    eco_path, target_path, out_path = sys.argv[1:4]
    held = sys.argv[4] if len(sys.argv) == 5 else "1"
    if held not in ("0", "1"):
        fail(f"held value {held}")
    added = set(name.lstrip("\\") for name in json.load(open(target_path))["added_registers"])
    if not added:
        fail(f"{target_path} lists no added register")

    text = open(eco_path).read()
    statements = text.split(";")
    found = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(3).lstrip("\\").strip() in added:
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
            if not match.group(2).startswith("SDFH") or not {"QN", "SI"} <= pins.keys():
                fail(f"{match.group(3)} is a {match.group(2)}, not a stitched scan flop")
            found[match.group(3).lstrip("\\").strip()] = (index, match.group(1), pins)
    missing = added - found.keys()
    if missing:
        fail(f"{len(missing)} added registers are not in {eco_path}, such as {sorted(missing)[:2]}")

    # QN is the inverse of the register, so a held 1 is a low QN
    tie = "TIELOx1_ASAP7_75t_R" if held == "1" else "TIEHIx1_ASAP7_75t_R"
    tie_pin = "L" if held == "1" else "H"
    scan_source = {}
    for name, (index, indent, pins) in found.items():
        scan_source[pins["QN"]] = pins["SI"]
        statements[index] = f"{indent}{tie} eco_held_{len(scan_source)} (.{tie_pin}({pins['QN'] + (' ' if pins['QN'].startswith(chr(92)) else '')}))"

    # Scan inputs fed by an added register take that register's own scan input, through chains of
    # added registers too
    def spaced(net):
        return net + " " if net.startswith("\\") else net

    def source(net):
        for _ in range(len(scan_source) + 1):
            if behind(net) not in scan_source:
                return net
            net = scan_source[behind(net)]
        fail(f"scan loop through {net}")

    # Repair may have put buffers between an added register and the next scan input
    buffered = {}
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and re.match(r"^(BUFx|HB\dx)", match.group(2)):
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
            buffered[pins.get("Y")] = pins.get("A")

    def behind(net):
        for _ in range(16):
            if net in scan_source or net not in buffered:
                return net
            net = buffered[net]
        return net

    relinked = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(2).startswith("TIE"):
            continue
        pins = dict(CONNECTION.findall(match.group(4)))
        net = pins.get("SI", "").strip()
        if behind(net) in scan_source:
            statements[index] = re.sub(r"\.SI\s*\(\s*" + re.escape(net) + r"\s*\)", f".SI({spaced(source(behind(net)))})", statement)
            relinked += 1
    # No scan input may still hang on a held output
    for statement in statements:
        match = INSTANCE.match(statement)
        if match and not match.group(2).startswith("TIE"):
            net = dict(CONNECTION.findall(match.group(4))).get("SI", "").strip()
            if net and behind(net) in scan_source:
                fail(f"the scan input of {match.group(3)} still follows an added register")
    if relinked == 0:
        fail("no scan input followed an added register")

    open(out_path, "w").write(";".join(statements))
    print(f"eco_bridge: {len(found)} added registers held at {held}, {relinked} scan inputs linked past them")


if __name__ == "__main__":
    main()
