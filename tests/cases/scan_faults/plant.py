"""Plants scan faults in a stitched netlist of csi_top: python3 plant.py NETLIST.v OUT_DIR

cut.v: the SI pin of the flop in the middle of chain 5 goes to an open wire, so the chain is cut.
gate_enable.v: the test enable of the first clock gate whose flops are on a chain is tied low, so in shift
mode that gate passes the clock only where its functional enable, unknown from the start, lets it.
"""
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts"))
import scan_chains  # noqa: E402


def rewire(text, instance, pin, net):
    name = ("\\" + instance[1:] + " ") if instance.startswith("\\") else instance
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start.end():end], count=1)
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start.end()] + body + text[end:]


def declare(text, wire):
    header = re.search(r"\bmodule\s+\w+\s*\([^;]*\);", text)
    return text[:header.end()] + f"\n wire {wire};" + text[header.end():]


netlist_path, out = sys.argv[1], sys.argv[2]
lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
netlist = scan_chains.Netlist(netlist_path, scan_chains.read_lef_pins(lefs))
text = netlist.text
os.makedirs(out, exist_ok=True)

# Cut link
flops, _ = scan_chains.trace(netlist, 5)
victim = flops[len(flops) // 2]
cut = declare(rewire(text, victim, "SI", "scan_case_open"), "scan_case_open")
open(os.path.join(out, "cut.v"), "w").write(cut)
print(f"cut.v: {victim}, position {len(flops) // 2} of chain 5, has its SI on an open wire")

# Clock gate without its test enable
gate = None
for index in range(16):
    for flop in scan_chains.trace(netlist, index)[0]:
        source = netlist.driver(netlist.net_of(flop, "CLK"))
        if source and source[0] != "port" and scan_chains.CLOCK_GATE.match(netlist.instances[source[0]][0]):
            gate = source[0]
            break
    if gate:
        break
if gate is None:
    sys.exit("no clock gate clocks a chained flop")
open(os.path.join(out, "gate_enable.v"), "w").write(rewire(text, gate, "SE", "1'b0"))
print(f"gate_enable.v: {gate}, which clocks flops of chain {index}, has SE tied low")
