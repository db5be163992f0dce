"""Swaps the scan inputs of two flops on different chains: python3 plant_netlist.py NETLIST.v OUT_DIR

Writes scan_swapped.v, where the middle flops of chains 2 and 9 take each other's SI net, and
swapped.txt with the two flop names.
"""
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts"))
import scan_chains  # noqa: E402


def si_span(text, instance):
    name = ("\\" + instance[1:] + " ") if instance.startswith("\\") else instance
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    connection = re.compile(r"\.SI\s*\(\s*([^()]*?)\s*\)").search(text, start.end(), end)
    if not connection:
        sys.exit(f"{instance} has no SI pin")
    return connection.start(1), connection.end(1)


netlist_path, out = sys.argv[1], sys.argv[2]
lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
netlist = scan_chains.Netlist(netlist_path, scan_chains.read_lef_pins(lefs))
text = netlist.text
os.makedirs(out, exist_ok=True)

victims = []
for chain in (2, 9):
    flops, _ = scan_chains.trace(netlist, chain)
    victims.append(flops[len(flops) // 2])
spans = sorted((si_span(text, victim), victim) for victim in victims)
(first_start, first_end), _ = spans[0]
(second_start, second_end), _ = spans[1]
first_net = text[first_start:first_end]
second_net = text[second_start:second_end]
if first_net == second_net:
    sys.exit(f"{victims[0]} and {victims[1]} share their SI net")
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(os.path.join(out, "scan_swapped.v"), "w").write(text)

names = [victim.lstrip("\\").rstrip() for victim in victims]
open(os.path.join(out, "swapped.txt"), "w").write("\n".join(names) + "\n")
print(f"scan_swapped.v: {names[0]} (chain 2) and {names[1]} (chain 9) take each other's SI net")
