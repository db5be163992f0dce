"""Plants faults in csi8's lane plan in a placed DEF: python3 plant.py PLACED.def FAULTY.def LANE_SLOT_UM

The floorplan check's lane_plan item must fail for each: lanes 2 and 5 trade places in x, so the
lanes are out of order; every lane register moves west by two lane slots and a micron, so the
lanes' middle leaves the centre of C5 to X0/X1; and lane 6's registers move up over the south band.
"""
import re
import statistics
import sys

placed, faulty, lane_slot = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(placed).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
bank = re.search(r"^    - \S*gen_bank\\?\[0\\?\]\S* fakeram_256x128 \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
if not units or not bank:
    sys.exit(f"no units or bank C0 in {placed}")
dbu = int(units.group(1))
band_top = int(bank.group(2))

register = re.compile(
    r"^(    - u_mac_array\.gen_lane\\?\[(\d+)\\?\]\.\S+ (?:SDF|DFF)\S* \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$", re.M)
lanes = {}
for match in register.finditer(text):
    lanes.setdefault(int(match.group(2)), []).append((int(match.group(3)), int(match.group(4))))
if sorted(lanes) != list(range(8)):
    sys.exit(f"registers of lanes {sorted(lanes)} in {placed}, where 0 to 7 are planned")
median = {lane: statistics.median(x for x, _ in places) for lane, places in lanes.items()}
lowest = {lane: min(y for _, y in places) for lane, places in lanes.items()}

swap = {2: round(median[5] - median[2]), 5: round(median[2] - median[5])}
west = round((2 * lane_slot + 1.0) * dbu)
raise_by = {6: band_top - lowest[6] + dbu}


def move(match):
    lane, x, y = int(match.group(2)), int(match.group(3)), int(match.group(4))
    x += swap.get(lane, 0) - west
    y += raise_by.get(lane, 0)
    return f"{match.group(1)}{x} {y}{match.group(5)}"


text, count = register.subn(move, text)
open(faulty, "w").write(text)
print(f"{count} lane registers moved: lanes 2 and 5 swapped, all {west / dbu:.1f} um west, lane 6 up {raise_by[6] / dbu:.1f} um")
