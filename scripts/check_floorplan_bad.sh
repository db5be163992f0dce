#!/bin/bash
# The floorplan check on a placed DEF with planted faults (tests/cases/floorplan): it must fail on each.
set -euo pipefail
placed=${1:-build/csi/results/3_place.def}
work=${2:-build/csi/check_floorplan_bad}
mkdir -p "$work"
python3 tests/cases/floorplan/faults.py "$placed" "$work/faulty.def"
DEF_FILE="$work/faulty.def" ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl > "$work/check.txt" 2>&1 || true
status=0
for item in macro_orientation macro_legal pin_sides keep_outs reduced_margin; do
    if grep -q "^FAIL $item " "$work/check.txt"; then
        echo "caught: $item"
    else
        echo "missed: $item"
        status=1
    fi
done
grep -q "^floorplan check: FAIL" "$work/check.txt" || status=1
exit $status
