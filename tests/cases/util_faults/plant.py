"""Makes bad layouts from a placed DEF of csi_top: python3 plant.py PLACED.def OUT_DIR

slvt.def: two cells in five of RVT or LVT become SLVT, so about 40% of the cells are SLVT.
truncated.def: the DEF stops in the middle of its components.
ungated_sram.def: the projection buffer's SRAM clock pin is taken off its clock gate's net.
"""
import os
import re
import sys

placed, out = sys.argv[1], sys.argv[2]
text = open(placed).read()
os.makedirs(out, exist_ok=True)

start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
component = re.compile(r"^(    - \S+ )(\S+?_ASAP7_75t_)(R|L)( )", re.M)
count = 0


def to_slvt(match):
    global count
    count += 1
    if count % 5 in (1, 3) and not match.group(2).startswith("TAPCELL"):
        return match.group(1) + match.group(2) + "SL" + match.group(4)
    return match.group(0)


body = component.sub(to_slvt, text[start:end])
open(os.path.join(out, "slvt.def"), "w").write(text[:start] + body + text[end:])

middle = (start + end) // 2
middle = text.index("\n", middle)
open(os.path.join(out, "truncated.def"), "w").write(text[:middle + 1])
ungated, count = re.subn(r"\( u_proj_buf\.u_sram\.u_macro clk \) ", "", text, count=1)
if count != 1:
    sys.exit(f"no clock pin of the projection buffer's SRAM on a net in {placed}")
open(os.path.join(out, "ungated_sram.def"), "w").write(ungated)
print(f"slvt.def, truncated.def and ungated_sram.def from {placed}")
