"""Leaves one SRAM clock gate's enable undriven: python3 plant_sram.py NETLIST.v FAULTY.v

The enable pin of the projection buffer's clock gate moves to a new net with no driver, so the
gated SRAM clock is unknown after reset.
"""
import re
import sys

netlist_path, out = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

gate = re.search(r"\s(\\u_proj_buf\.u_sram\.u_clock_gate\S*\.u_cell)\s*\(", text)
if not gate:
    sys.exit("no clock gate of the projection buffer's SRAM in the netlist")
end = text.index(";", gate.end())
body, count = re.subn(r"\.ENA\s*\(\s*[^()]*?\s*\)", ".ENA(reset_case_floating)", text[gate.end():end], count=1)
if count != 1:
    sys.exit(f"no ENA connection on {gate.group(1)}")
text = text[:gate.end()] + body + text[end:]
header = re.search(r"\bmodule\s+\w+\s*\([^;]*\);", text)
text = text[:header.end()] + "\n wire reset_case_floating;" + text[header.end():]
open(out, "w").write(text)
print(f"{out}: {gate.group(1)} has an undriven enable")
