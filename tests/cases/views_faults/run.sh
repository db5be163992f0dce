#!/bin/bash
# The views check on planted faults: each must fail, for the planted reason, and the views that were
# left good must pass.
# tests/cases/views_faults/run.sh WORK_DIR, with VIEWS_DIR, VIEWS_FROM, VIEWS_SIGNOFF, VIEWS_KIT,
# VIEWS_GRADE, VIEWS_TIMING_HOOK, PNR_EXE, STA and VIEWS_JOBS set as flow/views.mk sets them
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${1:?work folder}
grade=${VIEWS_GRADE:-}
func=func${grade:+_$grade}
rm -rf "$work"
mkdir -p "$work"

# A copy of the good views, linked file by file, with one fault in it
faulty_views() {
    local folder=$work/$1
    mkdir -p "$folder"
    for file in "$VIEWS_DIR"/*; do
        test -f "$file" && ln -s "$(realpath "$file")" "$folder/"
    done
    echo "$folder"
}

check() {
    local views=$1 log=$2 parts=$3
    python3 scripts/check_views.py --views "$views" --grade "$grade" --layout "$VIEWS_FROM" --signoff "$VIEWS_SIGNOFF" --kit "$VIEWS_KIT" \
        --layout-tool "$PNR_EXE" --timer "$STA" --jobs "$VIEWS_JOBS" --work "$views/check" --only "$parts" > "$log" 2>&1
}

status=0
expect() {
    local label=$1 caught=$2 spared=$3 log=$4 exit_code=$5
    if [ "$exit_code" -ne 0 ] && grep -qE "$caught" "$log" && ! grep -qE "$spared" "$log" && grep -q '^check_views: FAIL' "$log"; then
        echo "caught: $label ($(grep -m1 -E "$caught" "$log"))"
    else
        echo "missed: $label (exit $exit_code, see $log)"
        status=1
    fi
}

# The fast Liberty view written with the slow and fast corners loaded in one session
views=$(faulty_views two_corners)
rm "$views/csi_top_${func}_FF.lib"
env VIEWS_KIT="$VIEWS_KIT" VIEWS_DB="$VIEWS_FROM/6_final.odb" VIEWS_DIR="$VIEWS_DIR" VIEWS_MODE="$func" FAULT_DIR="$views" \
    "$PNR_EXE" -exit -no_init tests/cases/views_faults/two_corners.tcl > "$work/two_corners.log" 2>&1 || exit 2
check "$views" "$work/two_corners.txt" liberty
expect "fast view from a session with two corners" '^liberty FF .*FAIL' '^liberty (SS|TT) .*FAIL' "$work/two_corners.txt" $?

# The abstract as the layout tool writes it, with the supply layers blocked too
views=$(faulty_views blocked_supply)
rm "$views/csi_top.lef"
cp "$VIEWS_DIR/work/occupied.lef" "$views/csi_top.lef"
check "$views" "$work/blocked_supply.txt" lef
expect "abstract blocking M8 and M9" '^lef obstruction M[89] FAIL' '^lef (size|pins|obstruction M[1-7] ).*FAIL' "$work/blocked_supply.txt" $?

# Shift-mode constraints with ideal clocks, as written before the clock tree
views=$(faulty_views ideal_clocks)
rm "$views/csi_top_shift.sdc"
grep -v '^set_propagated_clock' "$VIEWS_DIR/csi_top_shift.sdc" > "$views/csi_top_shift.sdc"
check "$views" "$work/ideal_clocks.txt" sdc
expect "shift constraints with ideal clocks" '^sdc shift .*FAIL' "^sdc $func .*FAIL" "$work/ideal_clocks.txt" $?

exit $status
