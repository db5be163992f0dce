#!/bin/bash
# Proves a revised final netlist of csi_top equal to the base's with eqcheck, register by register.
# tools/revision_equivalence.sh BASE.v REVISED.v WORK_DIR
# scan_en and scan_mode are left free and scan_out is compared, so the chains are proved with the
# function. Exit 0 is a proof, 1 a difference, 2 no answer or an input that could not be read.
set -uo pipefail
base=${1:?base netlist}
revised=${2:?revised netlist}
work=${3:?work folder}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
threads=${NUM_CORES:-4}
budget=${EQUIVALENCE_BUDGET_S:-900}

fail() {
    echo "revision_equivalence FAIL $1"
    exit 2
}
for netlist in "$base" "$revised"; do
    [ -f "$netlist" ] || fail "no file $netlist"
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Physical-only cells
# A final netlist may list fill, decap and tap cells. They have no logic, and eqcheck would drop
# them as cells of no library, which no_guess refuses, so they are taken out here and counted.
# One with a signal connection stops the run.
strip_physical() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if not re.search(r"^\s*module\s+csi_top\b", text, re.M):
    sys.exit(f"{source}: no module csi_top")
statement = re.compile(
    r"^[ \t]*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:R|L|SL))[ \t]+(\\\S+|[\w$]+)\s*\(([^;]*)\)\s*;[ \t]*\n?", re.M)
removed = 0
for match in statement.finditer(text):
    pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))
    signals = [pin for pin, net in pins if net and pin not in ("VDD", "VSS")]
    if signals:
        sys.exit(f"{source}: {match.group(2)} ({match.group(1)}) has signal pins {signals}")
    removed += 1
open(target, "w").write(statement.sub("", text))
print(f"{source}: {removed} fill, decap and tap instances left out")
EOF
}
strip_physical "$base" "$work/in/base.v" || fail "could not read $base"
strip_physical "$revised" "$work/in/revised.v" || fail "could not read $revised"

# Job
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
for lib in "${libs[@]}"; do
    [ -f "$lib" ] || fail "no library $lib"
done
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# No constants: a scan input held off would hide a rewired chain. The revision may only buffer,
# size and swap Vt, so every register keeps its name and is paired with its base twin.
cat > "$work/job.yaml" <<EOF
input_paths: ['in/base.v', 'in/revised.v']
verilog_design1_top: 'csi_top'
verilog_design2_top: 'csi_top'
liberty_files: [$lib_list]
registers: paired
mode: strict
clock: ['clk_core', 'clk_cfg']
control_rule: off
no_guess: true
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# Proof
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?

# Verdict
python3 - "$work/report.json" "$status" <<'EOF'
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    print(f"revision_equivalence FAIL no report ({error}), eqcheck exit {status}")
    sys.exit(2)
verdict = report.get("verdict")
if status == 0 and verdict == "EQUIVALENT":
    points = report["designs"][0]["compare_points"]["common"]
    dropped = report.get("counted", {}).get("instances_dropped")
    if dropped != [0, 0]:
        print(f"revision_equivalence FAIL instances dropped {dropped}")
        sys.exit(2)
    print(f"revision_equivalence PASS ({points} points compared, registers paired, scan_en and scan_mode free)")
    print(f"claim: {report.get('claim', '')}")
    sys.exit(0)
if status == 1 and verdict == "NOT-EQUIVALENT":
    differences = report.get("comparison", {}).get("differences", [])
    print(f"revision_equivalence FAIL not equivalent at {len(differences)} points")
    for difference in differences:
        witness = difference.get("witness", {})
        scan = " ".join(f"{pin}={witness[pin]}" for pin in ("scan_en", "scan_mode") if pin in witness)
        print(f"differs: {difference['golden']} ({scan or 'no scan input in the witness'})")
    sys.exit(1)
reason = "no answer" if status == 2 else "refused or could not run"
print(f"revision_equivalence FAIL {reason}: eqcheck exit {status}, {verdict}: {report.get('why', '')}")
sys.exit(2)
EOF
