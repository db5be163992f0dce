#!/bin/bash
# The scan tracing and shift simulation on planted faults: each must be caught.
# tests/cases/scan_faults/run.sh [STITCHED_NETLIST.v] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
netlist=${1:-build/csi/results/3_3_place_gp.v}
work=${2:-build/csi/scan_faults}
mkdir -p "$work"
python3 tests/cases/scan_faults/plant.py "$netlist" "$work" || exit 2
python3 scripts/scan_chains.py "$netlist" --svh "$work/good_chains.svh" > "$work/good_trace.txt" || { echo "the netlist itself fails tracing"; exit 2; }

status=0
expect() {
    local label=$1 pattern=$2 log=$3 exit_code=$4
    if [ "$exit_code" -ne 0 ] && grep -qE "$pattern" "$log"; then
        echo "caught: $label ($(grep -m1 -E "$pattern" "$log"))"
    else
        echo "missed: $label (exit $exit_code)"
        status=1
    fi
}

# Cut link, found by tracing
tools/scan_shift_sim.sh "$work/cut.v" "$work/cut_traced" > "$work/cut_traced.txt" 2>&1
expect "cut link, tracing" '^chain 5 FAIL cut after' "$work/cut_traced.txt" $?

# The same cut, with the good netlist's chain table, found by the simulation alone
tools/scan_shift_sim.sh --chains "$work/good_chains.svh" "$work/cut.v" "$work/cut_simulated" > "$work/cut_simulated.txt" 2>&1
expect "cut link, simulation" '^chain 5 clk_core .*FAIL$' "$work/cut_simulated.txt" $?

# A clock gate without its test enable traces clean, and only the simulation sees it
tools/scan_shift_sim.sh "$work/gate_enable.v" "$work/gate_enable" > "$work/gate_enable.txt" 2>&1
code=$?
if grep -q '^scan_chains 17 of 17 traced, .* ok$' "$work/gate_enable.txt"; then
    expect "clock gate test enable tied low, simulation" '^chain [0-9]+ clk_core .*FAIL$' "$work/gate_enable.txt" $code
else
    echo "missed: clock gate test enable tied low (tracing failed first)"
    status=1
fi
exit $status
