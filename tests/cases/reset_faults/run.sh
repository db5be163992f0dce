#!/bin/bash
# The reset simulation on netlists whose rpt_first flop has no reset, on netlists with an SRAM clock
# gate's enable undriven, and on netlists whose rpt port reset gate is never cleared: each must fail
# on its own figure.
# tests/cases/reset_faults/run.sh [WORK_DIR] [NETLIST.v ...]
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${1:-build/csi/reset_faults}
shift || true
netlists=("$@")
[ ${#netlists[@]} -gt 0 ] || netlists=(build/csi/synth/csi_top.v build/csi/results/3_3_place_gp.v)
mkdir -p "$work"

status=0
for netlist in "${netlists[@]}"; do
    name=$(basename "$netlist" .v)
    python3 tests/cases/reset_faults/plant.py "$netlist" "$work/$name.v" rpt_first || { status=2; continue; }
    tools/reset_sim.sh "$work/$name.v" "$work/$name" > "$work/$name.txt" 2>&1
    code=$?
    if [ "$code" -ne 0 ] && grep -qE '^reset_outputs .*rpt_first x.* FAIL$' "$work/$name.txt"; then
        echo "caught: $name without the rpt_first reset ($(grep -m1 '^reset_outputs' "$work/$name.txt"))"
    else
        echo "missed: $name without the rpt_first reset (exit $code)"
        status=1
    fi
done
for netlist in "${netlists[@]}"; do
    name=$(basename "$netlist" .v)_sram
    python3 tests/cases/reset_faults/plant_sram.py "$netlist" "$work/$name.v" || { status=2; continue; }
    tools/reset_sim.sh "$work/$name.v" "$work/$name" > "$work/$name.txt" 2>&1
    code=$?
    if [ "$code" -ne 0 ] && grep -qE '^reset_sram_controls .* FAIL$' "$work/$name.txt"; then
        echo "caught: $name, an SRAM clock gate without its enable ($(grep -m1 '^reset_sram_controls' "$work/$name.txt"))"
    else
        echo "missed: $name, an SRAM clock gate without its enable (exit $code)"
        status=1
    fi
done
for netlist in "${netlists[@]}"; do
    name=$(basename "$netlist" .v)_port_gate
    python3 tests/cases/reset_faults/plant_port_gate.py "$netlist" "$work/$name.v" || { status=2; continue; }
    tools/reset_sim.sh "$work/$name.v" "$work/$name" > "$work/$name.txt" 2>&1
    code=$?
    if [ "$code" -ne 0 ] && grep -qE '^reset_port_gates .* FAIL$' "$work/$name.txt"; then
        echo "caught: $name, a port reset gate without its clear ($(grep -m1 '^reset_port_gates' "$work/$name.txt"))"
    else
        echo "missed: $name, a port reset gate without its clear (exit $code)"
        status=1
    fi
done
exit $status
