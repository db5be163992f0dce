"""Makes bad layouts from a placed DEF of csi_top: python3 plant.py PLACED.def OUT_DIR

slvt.def: two cells in five of RVT or LVT become SLVT, so about 40% of the cells are SLVT.
truncated.def: the DEF stops in the middle of its components.
ungated_sram.def: the projection buffer's SRAM clock pin is taken off its clock gate's net.
west_column.def: every second placed cell of the east end column moves by the core's width less one
column into the west end column, which then holds over 75% of its rows in both designs.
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
die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", text, re.M)
bank = re.search(r"^    - \S*gen_bank\\?\[0\\?\]\S* fakeram_256x128 \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
rows = [int(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ ", text, re.M)]
if not die or not bank or not rows:
    sys.exit(f"no die area, bank C0 or rows in {placed}")
core_left = min(rows)
core_right = int(die.group(2)) - (core_left - int(die.group(1)))
column_width = int(bank.group(1)) - core_left
row_bottom = int(bank.group(2))
shift = core_right - column_width - core_left
placed_cell = re.compile(r"^(    - \S+ \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
count = 0


def to_west(match):
    global count
    x, y = int(match.group(2)), int(match.group(3))
    if x < core_right - column_width or y < row_bottom:
        return match.group(0)
    count += 1
    if count % 2:
        return match.group(0)
    return f"{match.group(1)}{x - shift} {y}{match.group(4)}"


body = placed_cell.sub(to_west, text[start:end])
if count < 300:
    sys.exit(f"only {count} placed cells in the east end column of {placed}")
open(os.path.join(out, "west_column.def"), "w").write(text[:start] + body + text[end:])
print(f"slvt.def, truncated.def, ungated_sram.def and west_column.def ({count // 2} of {count} east column cells moved) from {placed}")
