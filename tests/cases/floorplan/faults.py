"""Plants known faults in a placed DEF of csi_top: python3 faults.py PLACED.def FAULTY.def

Each fault must make its own item of the floorplan check fail (the names after the colon):
C3 turned to R0, so its pins face away from C2 (macro_orientation); C5 moved onto C4 (macro_legal);
est_valid moved into the north strip (pin_sides); a scan_en buffer placed in the strip (keep_outs);
a row in the reduced outline's north margin and a VDD strap on cfg_req's landing place there
(reduced_margin).
"""
import re
import sys

text = open(sys.argv[1]).read()


def component(name):
    pattern = re.compile(r"^(    - " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"{name} is not in the DEF")
    return pattern, found


def replace(name, x=None, y=None, orient=None):
    global text
    pattern, found = component(name)
    head, old_x, old_y, middle, old_orient, tail = found.groups()
    line = f"{head}{x or old_x} {y or old_y}{middle}{orient or old_orient}{tail}"
    text = text[:found.start()] + line + text[found.end():]


# A height 2 um under the die's top edge lies in the strip for either outline
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
if not die:
    sys.exit("the DEF has no DIEAREA")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
in_strip = str(int(die.group(4)) - 2 * units)

c4 = component(r"u_chan_buf.gen_bank\[4\].u_sram.u_macro")[1]
replace(r"u_chan_buf.gen_bank\[3\].u_sram.u_macro", orient="N")
replace(r"u_chan_buf.gen_bank\[5\].u_sram.u_macro", x=c4.group(2), y=c4.group(3))
replace("scan_en_0_0_buffer", y=in_strip)

pin = re.compile(r"(    - est_valid \+ NET est_valid .*?\+ FIXED \( )(-?\d+) (-?\d+)( \))", re.S)
text, count = pin.subn(lambda m: f"{m.group(1)}{m.group(2)} {in_strip}{m.group(4)}", text, count=1)
if not count:
    sys.exit("est_valid is not in the DEF")

# The reduced outline's edge is 6% under the die's top, its core top one margin (1.08 um) lower
die_top = int(die.group(4))
reduced_edge = die_top * 94 // 100
margin_row = reduced_edge - units // 2
rows = list(re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M))
if not rows:
    sys.exit("the DEF has no rows")
last = rows[-1]
extra = f"ROW ROW_margin {last.group(2)} {last.group(3)} {margin_row} N DO {last.group(6)} BY 1 STEP {last.group(7)} 0 ;"
text = text[:last.end()] + "\n" + extra + text[last.end():]

request = re.search(r"    - cfg_req \+ NET cfg_req .*?\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.S)
if not request:
    sys.exit("cfg_req is not in the DEF")
strap = f"      NEW M5 120 + SHAPE STRIPE ( {request.group(1)} {reduced_edge - 2 * units} ) ( {request.group(1)} {reduced_edge} )\n"
routed = re.search(r"^    - VDD .*\n      \+ ROUTED [^\n]*\n", text, re.M)
if not routed:
    sys.exit("the DEF has no VDD straps")
text = text[:routed.end()] + strap + text[routed.end():]

open(sys.argv[2], "w").write(text)
