"""Takes the asynchronous clear off the rpt port's reset gate: python3 plant_port_gate.py NETLIST.v FAULTY.v

The flop's RESETN is tied high, so the gate starts unknown and is not cleared at the reset's first
instant.
"""
import re
import sys

netlist_path, out = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

flop = re.search(r"\s(\\?rpt_port_open\S*)\s*\(", text)
if not flop:
    sys.exit("no reset gate flop of the rpt port in the netlist")
end = text.index(";", flop.end())
body, count = re.subn(r"\.RESETN\s*\(\s*[^()]*?\s*\)", ".RESETN(1'b1)", text[flop.end():end], count=1)
if count != 1:
    sys.exit(f"no RESETN connection on {flop.group(1)}")
text = text[:flop.end()] + body + text[end:]
open(out, "w").write(text)
print(f"{out}: {flop.group(1)} is never cleared")
