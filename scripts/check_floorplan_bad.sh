#!/bin/bash
# The floorplan check on a placed DEF with planted faults: it must fail on each. The base's faults
# are in tests/cases/floorplan, and csi8's lane plan (a CONFIG that sets CSI8_LANE_SLOT) has its own
# in tests/cases/lane_faults.
set -euo pipefail
placed=${1:-build/csi/results/3_place.def}
work=${2:-build/csi/check_floorplan_bad}
config=${CONFIG:-flow/config.mk}
mkdir -p "$work"

# tclsh goes on after an error in a script on its standard input, so the error is caught and ends it
lane_slot=$(CONFIG="$config" tclsh <<'TCL'
source scripts/layout_settings.tcl
if {[catch {
    set settings [layout_settings_read $::env(CONFIG)]
    if {[layout_setting_exists $settings CSI8_LANE_SLOT]} {
        puts [layout_setting $settings CSI8_LANE_SLOT]
    }
} message]} {
    puts stderr $message
    exit 1
}
TCL
)

status=0
expect() {
    local label=$1 pattern=$2
    if grep -qE "$pattern" "$work/check.txt"; then
        echo "caught: $label"
    else
        echo "missed: $label"
        status=1
    fi
}

if [ -z "$lane_slot" ]; then
    python3 tests/cases/floorplan/faults.py "$placed" "$work/faulty.def"
    CONFIG="$config" DEF_FILE="$work/faulty.def" ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl > "$work/check.txt" 2>&1 || true
    for item in macro_orientation macro_legal pin_sides keep_outs reduced_margin; do
        expect "$item" "^FAIL $item "
    done
else
    python3 tests/cases/lane_faults/plant.py "$placed" "$work/faulty.def" "$lane_slot"
    CONFIG="$config" CHECK_VERBOSE=1 DEF_FILE="$work/faulty.def" ${OPENROAD:-openroad} -exit -no_init scripts/check_floorplan.tcl \
        > "$work/check.txt" 2>&1 || true
    expect "lanes 2 and 5 swapped" '^FAIL lane_plan .*lane 3 at .* is not east of lane 2 .*lane 5 at .* is not east of lane 4 '
    expect "lane 6 over the south band" '^FAIL lane_plan .*lane 6 has [0-9]+ of [0-9]+ registers above the south band'
    expect "lanes off the centre" "^FAIL lane_plan .*lanes' middle at .* more than a lane slot"
fi
grep -q "^floorplan check: FAIL" "$work/check.txt" || status=1
exit $status
