#!/bin/bash
# Every bench run of a design JSON file, built with the RTL assertions evaluated
set -uo pipefail

usage="usage: scripts/bench_assertions.sh DESIGN_JSON BUILD_FOLDER"
json=$(realpath -m "${1:?$usage}")
out=$(realpath -m "${2:?$usage}")
cd "$(dirname "$0")/.."
[ -f "$json" ] || { echo "FAIL: no design file $json"; exit 1; }
rm -rf "$out"
mkdir -p "$out" || { echo "FAIL: cannot make $out"; exit 1; }

# File list, plusargs and run time-out from the design file
python3 - "$json" "$out" <<'EOF' || exit 1
import json
import os
import sys

design = json.load(open(sys.argv[1]))
out = sys.argv[2]
bench = design["bench"]
sources = design["files"] + bench["files"]
folders = design["inc"] + bench["inc"] + bench["data"]
missing = [p for p in sources if not os.path.isfile(p)] + [p for p in folders if not os.path.isdir(p)]
if missing or not bench["plusargs"]:
    for path in missing:
        print(f"FAIL: missing {path}")
    if not bench["plusargs"]:
        print("FAIL: the bench has no runs")
    sys.exit(1)
with open(os.path.join(out, "files.f"), "w") as f:
    f.write("\n".join(["+incdir+" + p for p in design["inc"] + bench["inc"]] + design["files"]) + "\n")
with open(os.path.join(out, "plusargs.txt"), "w") as f:
    f.write("\n".join(bench["plusargs"]) + "\n")
with open(os.path.join(out, "bench.txt"), "w") as f:
    f.write(f"{bench['top']} {bench.get('seconds', 120)}\n{' '.join(bench['files'])}\n")
EOF

read -r top seconds < "$out/bench.txt"
bench_files=$(sed -n 2p "$out/bench.txt")
models=(models/*.v)
[ -f "${models[0]}" ] || { echo "FAIL: no cell or SRAM models in models/"; exit 1; }

# Build
start=$(date +%s)
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module "$top" -j 4 -f "$out/files.f" "${models[@]}" $bench_files \
    --Mdir "$out/obj" -o Vbench > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/Vbench" ]; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "FAIL: the bench did not build (see $out/build.log)"
    exit 1
fi
build_seconds=$(( $(date +%s) - start ))

# Runs, with the clock period last as sign-off gives it. A failed RTL assertion
# prints "%Error: ... Assertion failed", while the bench's own checks end in %Fatal.
runs=0
failed=0
start=$(date +%s)
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    runs=$((runs + 1))
    log="$out/run$runs.log"
    run_start=$(date +%s.%N)
    timeout "$seconds" "$out/obj/Vbench" $plusargs +period_ns=1.0 > "$log" 2>&1 < /dev/null
    status=$?
    run_seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    fired=$(grep -m1 -E '%(Error|Warning).*Assertion failed' "$log")
    reason=""
    if [ -n "$fired" ]; then
        reason="assertion: $fired"
    elif [ $status -eq 124 ]; then
        reason="no verdict within $seconds s"
    elif [ $status -ne 0 ]; then
        reason="exit status $status: $(grep -m1 '^ERROR' "$log")"
    elif [ "$last" != "BENCH PASS" ]; then
        reason="last line: $last"
    fi
    if [ -z "$reason" ]; then
        printf 'pass  %5.1f s  %s\n' "$run_seconds" "$plusargs"
    else
        failed=$((failed + 1))
        printf 'FAIL  %5.1f s  %s\n      %s\n' "$run_seconds" "$plusargs" "$reason"
    fi
done < "$out/plusargs.txt"
run_seconds=$(( $(date +%s) - start ))

if [ $failed -ne 0 ]; then
    echo "bench with assertions: FAIL, $failed of $runs runs failed (build $build_seconds s, runs $run_seconds s)"
    exit 1
fi
echo "bench with assertions: $runs of $runs runs pass (build $build_seconds s, runs $run_seconds s)"
