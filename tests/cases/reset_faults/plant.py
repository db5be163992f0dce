"""Takes the reset from the flop behind a control output: python3 plant.py NETLIST.v FAULTY.v [PORT]

The flop's D pin is fed from its own QN through a new inverter, so the flop holds whatever it
starts with, and from an unknown start the port (rpt_first unless named) stays unknown after reset.
"""
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts"))
import scan_chains  # noqa: E402

netlist_path, out = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "rpt_first"
lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
netlist = scan_chains.Netlist(netlist_path, scan_chains.read_lef_pins(lefs))

# The flop behind the port, through buffers and inverters
net = netlist.root(port)
for _ in range(16):
    source = netlist.driver(net)
    if source is None or source[0] == "port":
        sys.exit(f"{port} is driven by no cell")
    instance = source[0]
    cell = netlist.instances[instance][0]
    if scan_chains.BUFFER.match(cell) or scan_chains.INVERTER.match(cell):
        net = netlist.net_of(instance, netlist.single_input(instance))
        continue
    break
if "D" not in netlist.instances[instance][1] or "QN" not in netlist.instances[instance][1]:
    sys.exit(f"{port} comes from {instance} ({cell}), not from a flop with D and QN")
state = netlist.net_of(instance, "QN")

# Hold loop in place of the D logic
text = netlist.text
name = instance + " " if instance.startswith("\\") else instance
start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
end = text.index(";", start.end())
body, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(reset_case_hold)", text[start.end():end], count=1)
if count != 1:
    sys.exit(f"no D connection on {instance}")
state_name = state + " " if state.startswith("\\") else state
text = text[:start.end()] + body + text[end:]
header = re.search(r"\bmodule\s+\w+\s*\([^;]*\);", text)
text = (text[:header.end()] + "\n wire reset_case_hold;\n INVx1_ASAP7_75t_R reset_case_inverter (.A(" + state_name
        + "), .Y(reset_case_hold));" + text[header.end():])
open(out, "w").write(text)
print(f"{out}: {instance} ({cell}), behind {port}, holds its state")
