#!/bin/bash
# The spare check on a placed csi_top with one planted fault of each kind, and on a missing layout:
# every item must fail, naming the planted cell.
# tests/cases/spare_faults/run.sh [PLACED.def] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
placed=${1:-build/csi/results/3_place.def}
work=${2:-build/csi/spare_faults}
openroad=${OPENROAD:-openroad}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
rm -f "$work/bad.def" "$work/bad.def.planted"

PLACED="$placed" OUT="$work/bad.def" "$openroad" -exit -no_init -no_splash tests/cases/spare_faults/plant.tcl > "$work/plant.log" 2>&1
if [ ! -s "$work/bad.def" ] || [ "$(wc -l < "$work/bad.def.planted")" -ne 6 ]; then
    echo "missed: the faults were not planted ($work/plant.log)"
    exit 2
fi
DEF_FILE="$work/bad.def" "$openroad" -exit -no_init -no_splash scripts/check_spares.tcl > "$work/bad.txt" 2>&1
check_status=$?

status=0
expect() {
    local label=$1 pattern=$2
    if [ "$check_status" -ne 0 ] || grep -q '^spare check: FAIL' "$work/bad.txt"; then
        if grep -qE "$pattern" "$work/bad.txt"; then
            echo "caught: $label ($(grep -m1 -E "$pattern" "$work/bad.txt" | cut -c1-120))"
            return
        fi
    fi
    echo "missed: $label"
    status=1
}
planted() {
    sed -n "s/^$1 //p" "$work/bad.def.planted"
}

expect "west column without groups" '^FAIL spare_distance '
expect "group without its XOR" "^FAIL spare_groups .*$(planted incomplete)"
expect "spare input untied" "^FAIL spare_inputs_tied .*$(planted untied)"
expect "spare output loaded" "^FAIL spare_outputs_open .*$(planted loaded)"
expect "spare flop behind a clock gate" "^FAIL spare_flop_clocks .*$(planted gated)"
expect "spare flop on the scan enable" "^FAIL spare_flops_unchained .*$(planted chained)"

DEF_FILE="$work/missing.def" "$openroad" -exit -no_init -no_splash scripts/check_spares.tcl > "$work/missing.txt" 2>&1
if [ $? -ne 0 ] && grep -q '^spare check: FAIL no layout' "$work/missing.txt"; then
    echo "caught: missing layout"
else
    echo "missed: missing layout"
    status=1
fi
if ! grep -q '^spare check: FAIL' "$work/bad.txt"; then
    echo "missed: the check passed the planted layout"
    status=1
fi
exit $status
