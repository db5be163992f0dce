#!/bin/bash
# The utilization and clock-tree checks on bad layouts: each must fail, and for the planted reason.
# tests/cases/util_faults/run.sh [PLACED.def] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
placed=${1:-build/csi/results/3_3_place_gp.def}
work=${2:-build/csi/util_faults}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"
python3 tests/cases/util_faults/plant.py "$placed" "$work" || exit 2

status=0
expect() {
    local label=$1 pattern=$2 log=$3 exit_code=$4
    if [ "$exit_code" -ne 0 ] && grep -qE "$pattern" "$log" && ! grep -q ' PASS$' "$log"; then
        echo "caught: $label ($(grep -m1 -E "$pattern" "$log"))"
    else
        echo "missed: $label (exit $exit_code)"
        status=1
    fi
}

# SLVT over its limit
LAYOUT="$work/slvt.def" "$openroad" -exit -no_init -no_splash scripts/check_util.tcl > "$work/slvt.txt" 2>&1
expect "SLVT share over 32%" '^slvt_pct .* FAIL' "$work/slvt.txt" $?

# The west end column over the region density limit
LAYOUT="$work/west_column.def" "$openroad" -exit -no_init -no_splash scripts/check_util.tcl > "$work/west_column.txt" 2>&1
expect "west column density over 70%" '^density_west_column_pct .* FAIL' "$work/west_column.txt" $?

# The placed design, before the clock tree and repair, is under the target
LAYOUT="$placed" "$openroad" -exit -no_init -no_splash scripts/check_util.tcl > "$work/placed.txt" 2>&1
expect "utilization under the target" '^utilization_pct .* FAIL' "$work/placed.txt" $?

# A DEF that stops short
LAYOUT="$work/truncated.def" "$openroad" -exit -no_init -no_splash scripts/check_util.tcl > "$work/truncated.txt" 2>&1
expect "truncated DEF" 'ERROR|Error|FAIL' "$work/truncated.txt" $?

# No layout at all
LAYOUT="$work/missing.def" "$openroad" -exit -no_init -no_splash scripts/check_util.tcl > "$work/missing.txt" 2>&1
expect "missing DEF" '^check_util FAIL no layout' "$work/missing.txt" $?

# The placed design has no clock tree yet
LAYOUT="$placed" "$openroad" -exit -no_init -no_splash scripts/check_clock_tree.tcl > "$work/no_tree.txt" 2>&1
expect "no clock tree" '^clock_tree clk_core slow FAIL none built' "$work/no_tree.txt" $?

# An SRAM clock pin off its clock gate
LAYOUT="$work/ungated_sram.def" "$openroad" -exit -no_init -no_splash scripts/check_clock_tree.tcl > "$work/ungated_sram.txt" 2>&1
expect "SRAM without its clock gate" '^clock_sram \S*u_proj_buf\S* slow FAIL' "$work/ungated_sram.txt" $?
exit $status
