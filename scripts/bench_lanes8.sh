#!/bin/bash
# The workload run at LANES = 8, on a copy of the RTL, to show the 7,500-cycle bound itself
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/lanes8}
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv rtl/*.svh "$out/rtl/"
sed -i 's/localparam int LANES = 4;/localparam int LANES = 8;/' "$out/rtl/csi_pkg.sv"
grep -q 'localparam int LANES = 8;' "$out/rtl/csi_pkg.sv"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/|$out/rtl/|g")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module csi_tb -j 4 \
    -I"$out/rtl" --Mdir "$out/obj" -o Vcsi_tb $files models/*.v tb/csi_tb.sv > "$out/build.log" 2>&1 \
    || { grep -E '%Error' "$out/build.log" | head -20; exit 1; }

"$out/obj/Vcsi_tb" +case=workload +period_ns=1.0 > "$out/run.log" 2>&1 || true
grep -E '^FIGURE' "$out/run.log"
grep -v '^- ' "$out/run.log" | tail -1 | grep -qx 'BENCH PASS' || { tail -5 "$out/run.log"; echo "FAIL: the workload at LANES = 8"; exit 1; }
grep -qx 'FIGURE lanes 8' "$out/run.log" || { echo "FAIL: the run was not built with 8 lanes"; exit 1; }
echo "workload at LANES = 8: pass"
