#!/bin/bash
# Scan shift through every chain of a stitched netlist, in poppy from an unknown state.
# tools/scan_shift_sim.sh [--chains SVH] NETLIST.v|DATABASE.odb [WORK_DIR]
# With --chains the chain table is taken from SVH instead of being traced from the netlist.
set -euo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
source "$here/tools/gate_sim.sh"

chains=""
if [ "${1:-}" = "--chains" ]; then
    chains=$(realpath "$2")
    shift 2
fi
netlist=${1:?netlist or database}
work=${2:-build/csi/scan_shift}
[ -f "$netlist" ] || { echo "scan_shift FAIL no file $netlist"; exit 2; }
mkdir -p "$work"
work=$(realpath "$work")

netlist=$(netlist_of "$netlist" "$work") || { echo "scan_shift FAIL could not write the netlist of $1"; exit 2; }

# Chain lengths and parities from the netlist
if [ -n "$chains" ]; then
    cp "$chains" "$work/scan_chains.svh"
else
    rm -f "$work/scan_chains.svh"
    python3 "$here/scripts/scan_chains.py" "$netlist" --svh "$work/scan_chains.svh" --list "$work/scan_chains.txt" \
        || { echo "scan_shift FAIL tracing found faults"; exit 1; }
fi
chain_count=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$/\1/p' "$work/scan_chains.svh")
[ -n "$chain_count" ] || { echo "scan_shift FAIL no chain count in $work/scan_chains.svh"; exit 2; }

# Shift at 10 ns on both clocks
cell_models "$work/cells.v"
cat > "$work/files.f" <<FILES
+incdir+$work
$work/cells.v
$here/models/fakeram_256x128.v
$here/models/fakeram7_256x32.v
$here/models/fakeram7_64x256.v
$netlist
$here/tests/scan/scan_shift_tb.sv
FILES
seed=${SEED:-1}
status=0
"$POPPY" sim -f "$work/files.f" --top scan_shift_tb -nospecify --threads "${THREADS:-4}" --seed "$seed" +seed="$seed" \
    > "$work/sim.log" 2>&1 || status=$?
grep -E '^chain [0-9]+ .*(ok|FAIL)$' "$work/sim.log" || true

passed=$(grep -cE '^chain [0-9]+ .*: [0-9]+ bits out, ok$' "$work/sim.log" || true)
if [ "$status" -eq 0 ] && [ "$passed" -eq "$chain_count" ] && grep -q '^scan shift: PASS' "$work/sim.log"; then
    echo "scan_shift $chain_count chains PASS"
    exit 0
fi
grep -E 'error|ERROR|Error' "$work/sim.log" | head -5 || true
echo "scan_shift FAIL ($passed of $chain_count chains passed, simulator exit $status; $work/sim.log)"
exit 1
