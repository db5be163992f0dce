#!/bin/bash
# Proves the last netlist of the layout flow equal to the RTL with eqcheck, scan held off, in two
# steps: the placed netlist against the synthesized one, register by register, then the synthesized
# netlist against the RTL, from a state after both resets (held eight cycles; the reset
# synchronizers take two). Only eqcheck's exit 0 passes: 1 is a difference, 2 no answer,
# 3 to 5 a refused input.
# tools/equivalence.sh RTL_LIST SYNTH_NETLIST PLACED_NETLIST STAGES_DIR WORK_DIR
set -euo pipefail
rtl_list=$1
synth_netlist=$2
placed_netlist=$3
stages=$4
work=$5
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
threads=${NUM_CORES:-4}
budget=${EQUIVALENCE_BUDGET_S:-900}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/layout" "$work/synthesis"
mkdir -p "$work/layout/in" "$work/synthesis/in"

libs=()
for flavour in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for sram in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do
    libs+=("$lib_dir/$sram.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# Reference: the RTL without its scan outputs, which stitching rewires
sources=()
includes=()
while read -r line; do
    case "$line" in
        +incdir+*) includes+=(-I "${line#+incdir+}") ;;
        ""|"#"*|"//"*) ;;
        *) sources+=("$line") ;;
    esac
done < "$rtl_list"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top csi_top "${lib_args[@]}" --remove-port scan_out -o "$work/synthesis/in/reference.v" \
    --findings "$work/synthesis/in/findings.txt" "${includes[@]}" "${sources[@]}" 2> "$work/synthesis/reference.log"

# Netlists with scan_out turned into an inner wire
without_scan_out() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
EOF
}
without_scan_out "$synth_netlist" "$work/synthesis/in/netlist.v"
without_scan_out "$synth_netlist" "$work/layout/in/synthesized.v"
without_scan_out "$placed_netlist" "$work/layout/in/placed.v"
cp -r "$stages" "$work/synthesis/in/stages"

# Layout: the swapped and stitched flops keep the names of synthesis
cat > "$work/layout/job.yaml" <<EOF
input_paths: ['in/synthesized.v', 'in/placed.v']
verilog_design1_top: 'csi_top'
verilog_design2_top: 'csi_top'
liberty_files: [$lib_list]
registers: paired
clock: ['clk_core', 'clk_cfg']
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Synthesis: the reference as gatesyn writes it, guided by the stages of the same run
cat > "$work/synthesis/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'csi_top'
verilog_design2_top: 'csi_top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

status=0
for step in layout synthesis; do
    echo "equivalence, $step step"
    if ! (cd "$work/$step" && eqcheck --config job.yaml); then
        status=1
    fi
done
exit $status
