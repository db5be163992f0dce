#!/usr/bin/env python3
"""Target netlist of a functional ECO on a routed csi_top.

The patched RTL is synthesized like the frozen one, so its netlist has plain flops, scan outputs
tied low and no chains. This script gives every register that the routed netlist already holds
its routed cell and its place in the chains (scan enable, scan input and the scan outputs), so
that the only differences left for the layout are those of the patch. Registers that the patch
adds stay plain; the ECO stage makes them scan flops and stitches them.

usage: eco_netlist.py ROUTED.v PATCHED.v OUT.v OUT.json
"""

import json
import re
import sys

TRANSPARENT = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUFx\w*)_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$")
TIE_LOW = re.compile(r"^TIELOx1_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"eco_netlist FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    start = text.find("module csi_top")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path}: no module csi_top")
    header_end = text.find(";", start) + 1
    body = text[header_end:end]
    statements = []
    instances = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = INSTANCE.match(statement)
        keyword = statement.split()[0]
        if match and keyword not in ("input", "output", "inout", "wire", "assign", "reg"):
            master, name, pins = match.groups()
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
            instances[name.strip()] = {"master": master, "pins": connections}
            statements.append(("instance", name.strip()))
        else:
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
            statements.append(("text", statement))
    return text[:header_end], statements, instances, text[end:]


def drivers_of(instances):
    driver = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") and net:
                driver[net] = (name, pin)
    return driver


def trace(net, instances, driver):
    """Follow a scan net back through buffers and inverters to a flop output or a port."""
    inversions = 0
    for _ in range(64):
        if net not in driver:
            return ("port", net, inversions)
        name, pin = driver[net]
        master = instances[name]["master"]
        if TRANSPARENT.match(master):
            net = instances[name]["pins"]["A"]
        elif INVERTING.match(master):
            net = instances[name]["pins"]["A"]
            inversions += 1
        elif SCAN_FLOP.match(master) and pin == "QN":
            return ("flop", name, inversions)
        else:
            fail(f"scan net {net} is driven by {name} ({master}), neither a buffer nor a scan flop")
    fail(f"scan net {net}: no source within 64 cells")


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_netlist.py ROUTED.v PATCHED.v OUT.v OUT.json")
    routed_path, patched_path, out_path, json_path = sys.argv[1:]
    _, _, routed, _ = read_netlist(routed_path)
    header, statements, patched, footer = read_netlist(patched_path)
    routed_driver = drivers_of(routed)
    patched_driver = drivers_of(patched)

    # Chains of the routed netlist
    links = {}
    for name, instance in routed.items():
        if SCAN_FLOP.match(instance["master"]):
            links[name] = trace(instance["pins"]["SI"], routed, routed_driver)
    outputs = {}
    for bit in range(17):
        port = f"scan_out[{bit}]"
        outputs[port] = trace(port, routed, routed_driver)
        if outputs[port][0] != "flop":
            fail(f"{port} is not driven from a chain")

    # Registers of the patch
    added = [name for name, instance in patched.items()
             if PLAIN_FLOP.match(instance["master"]) and name not in routed]
    missing = [name for name in links if name not in patched]
    if missing:
        fail(f"{len(missing)} routed scan flops are not in the patched netlist, such as {missing[:3]}")

    new_wires = []
    new_cells = []
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}_{counter[0]}"

    def output_of(flop):
        pins = patched[flop]["pins"]
        if not pins.get("QN"):
            pins["QN"] = fresh("qn")
            new_wires.append(pins["QN"])
        return pins["QN"]

    def source_net(link):
        kind, name, inversions = link
        net = output_of(name) if kind == "flop" else name
        if inversions % 2:
            inverted = fresh("scan")
            new_wires.append(inverted)
            new_cells.append((fresh("scan_inv"), "INVx1_ASAP7_75t_R", {"A": net, "Y": inverted}))
            net = inverted
        return net

    for name, link in links.items():
        instance = patched[name]
        instance["master"] = routed[name]["master"]
        instance["pins"]["SE"] = "scan_en"
        instance["pins"]["SI"] = source_net(link)

    # Clock gates and the other registers keep their routed cells
    for name, instance in patched.items():
        if name in routed and name not in links and re.match(r"^(ICG|DFFASRHQN)", instance["master"]):
            instance["master"] = routed[name]["master"]

    # Scan outputs: the tie cells of the patched netlist give way to the chain ends
    ties = [name for name, instance in patched.items()
            if TIE_LOW.match(instance["master"]) and instance["pins"].get("L", "").startswith("scan_out[")]
    if len(ties) != 17:
        fail(f"{len(ties)} tie cells drive scan_out in {patched_path}, 17 expected")
    for name in ties:
        port = patched[name]["pins"]["L"]
        del patched[name]
        new_cells.append((fresh("scan_out"), "BUFx2_ASAP7_75t_R", {"A": source_net(outputs[port]), "Y": port}))

    # Write
    def connection_text(pins):
        return ",\n".join(f"    .{pin}({net + ' ' if net.startswith(chr(92)) else net})" for pin, net in pins.items())

    lines = [header]
    for wire in new_wires:
        lines.append(f"\n  wire {wire};")
    for kind, value in statements:
        if kind == "text":
            lines.append(value + ";")
        elif value in patched:
            instance = patched[value]
            name = value if not value.startswith("\\") else value + " "
            lines.append(f"\n  {instance['master']} {name}(\n{connection_text(instance['pins'])}\n  );")
    for name, master, pins in new_cells:
        lines.append(f"\n  {master} {name} (\n{connection_text(pins)}\n  );")
    lines.append("\n" + footer)
    open(out_path, "w").write("".join(lines))

    summary = {
        "routed_scan_flops": len(links),
        "added_registers": sorted(added),
        "scan_cells": len(new_cells),
        "inverting_links": sum(1 for link in links.values() if link[2] % 2),
    }
    json.dump(summary, open(json_path, "w"), indent=1)
    print(f"eco_netlist: {len(links)} scan flops keep their chains, {len(added)} registers added, "
          f"{len(new_cells)} buffers and inverters for the chains")


if __name__ == "__main__":
    main()
