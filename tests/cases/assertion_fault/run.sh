#!/bin/bash
# Planted fault for the assertion run, on a copy of the RTL
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "${1:-$root/build/assertion_fault}")
rm -rf "$out"
mkdir -p "$out"

cp -r "$root/rtl" "$out/rtl"
patch -s -d "$out" -p1 < "$here/read_half.patch" || { echo "FAIL: the fault does not apply"; exit 1; }

# The design file of the bench copy, which make bench-source writes
bench_design="$root/build/bench/design.json"
[ -f "$bench_design" ] || { echo "FAIL: no $bench_design (make bench-source)"; exit 1; }

python3 - "$bench_design" "$out" <<'PY' || exit 1
import json
import sys

design = json.load(open(sys.argv[1]))
out = sys.argv[2]
design["files"] = [f"{out}/{path}" for path in design["files"]]
design["inc"] = [f"{out}/{path}" for path in design["inc"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY

"$root/scripts/bench_assertions.sh" "$out/design.json" "$out/bench" > "$out/bench.txt" 2>&1
status=$?
cat "$out/bench.txt"
if [ $status -eq 0 ]; then
    echo "FAIL: the assertion run passed with the fault in place"
    exit 1
fi
if ! grep -q 'assertion: .*channel buffer: write and read hit bank' "$out/bench.txt"; then
    echo "FAIL: the assertion run failed, but not on the channel-buffer bank assertion"
    exit 1
fi
echo "assertion fault: caught by the channel-buffer bank assertion"
