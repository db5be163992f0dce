#!/bin/bash
# The revision's equivalence proof on a netlist with two scan inputs swapped: it must fail, and at
# those two flops with scan_en high.
# tests/cases/revision_faults/run_equivalence.sh [BASE.v] [REVISED.v] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
base=${1:-build/csi/results/6_final.v}
revised=${2:-build/csi_reduced/results/6_final.v}
work=${3:-build/csi_reduced/equivalence_faults}
mkdir -p "$work"
python3 tests/cases/revision_faults/plant_netlist.py "$revised" "$work" || exit 2

tools/revision_equivalence.sh "$base" "$work/scan_swapped.v" "$work/proof" > "$work/proof.txt" 2>&1
code=$?
cat "$work/proof.txt"

status=0
mapfile -t flops < "$work/swapped.txt"
differs=$(grep -c '^differs: ' "$work/proof.txt")
for flop in "${flops[@]}"; do
    if ! grep -qF "differs: $flop:data (scan_en=1" "$work/proof.txt"; then
        echo "missed: no difference at $flop with scan_en high"
        status=1
    fi
done
if [ "$code" -ne 1 ] || [ "$differs" -ne "${#flops[@]}" ]; then
    echo "missed: exit $code with $differs differing points, where a difference at exactly the ${#flops[@]} swapped flops was due"
    status=1
fi
if [ "$status" -eq 0 ]; then
    echo "caught: scan inputs of ${flops[0]} and ${flops[1]} swapped"
fi
exit $status
