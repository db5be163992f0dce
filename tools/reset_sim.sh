#!/bin/bash
# Both resets at their minimum length on a netlist that starts unknown, in poppy.
# tools/reset_sim.sh NETLIST.v|DATABASE.odb [WORK_DIR]
set -euo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
source "$here/tools/gate_sim.sh"

source_file=${1:?netlist or database}
work=${2:-build/csi/reset_sim}
[ -f "$source_file" ] || { echo "reset_sim FAIL no file $source_file"; exit 2; }
mkdir -p "$work"
work=$(realpath "$work")
netlist=$(netlist_of "$source_file" "$work") || { echo "reset_sim FAIL could not write the netlist of $source_file"; exit 2; }

cell_models "$work/cells.v"
cat > "$work/files.f" <<FILES
$work/cells.v
$here/models/fakeram_256x128.v
$here/models/fakeram7_256x32.v
$here/models/fakeram7_64x256.v
$netlist
$here/tests/reset/reset_tb.sv
FILES
seed=${SEED:-1}
status=0
"$POPPY" sim -f "$work/files.f" --top reset_tb -nospecify --threads "${THREADS:-4}" --seed "$seed" +seed="$seed" \
    > "$work/sim.log" 2>&1 || status=$?
grep -E '^(reset_|clk_core edge|clk_cfg edge|in reset)' "$work/sim.log" || true

# Every figure must be there and pass
expected="reset_outputs reset_unknown_edges reset_sram_controls reset_port_gates reset_first_beat reset_id_read reset_status_read reset_count_read reset_handshakes_low"
missing=0
for figure in $expected; do
    grep -qE "^$figure .* ok$" "$work/sim.log" || missing=$((missing + 1))
done
if [ "$status" -eq 0 ] && [ "$missing" -eq 0 ] && grep -q '^reset sim: PASS' "$work/sim.log"; then
    echo "reset_sim $(basename "$source_file") PASS"
    exit 0
fi
grep -E 'error|ERROR|Error' "$work/sim.log" | head -5 || true
echo "reset_sim $(basename "$source_file") FAIL ($missing figures missing or failed, simulator exit $status; $work/sim.log)"
exit 1
