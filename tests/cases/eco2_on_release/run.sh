#!/bin/bash
# The ECO 2 bench's busy run on the release 3.1 RTL, where STATUS bit 9 always reads 0: it must fail
# there, on a STATUS read that expects busy.
# tests/cases/eco2_on_release/run.sh [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(realpath -m "${1:-build/csi/eco2_on_release}")
make --no-print-directory eco-source ECO_PATCH=eco/eco2.patch > /dev/null || exit 2
mkdir -p "$work"

python3 - design.json "$work/design.json" <<'PY' || exit 2
import json
import sys

design = json.load(open(sys.argv[1]))
design["bench"]["files"] = ["build/eco/eco2/source/tb/csi_tb.sv"]
design["bench"]["plusargs"] = ["+test=busy +seed=6"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY

scripts/bench_assertions.sh "$work/design.json" "$work/bench" > "$work/bench.txt" 2>&1
cat "$work/bench.txt"
log="$work/bench/run1.log"
if [ ! -f "$log" ] || grep -q "^BENCH PASS" "$log" || ! grep -qE "^ERROR at .*register 02 reads 00000[0-9a-f]{3}, expected 00000[2-3][0-9a-f]{2}" "$log"; then
    echo "missed: the busy run did not fail on a STATUS read that expects busy"
    exit 1
fi
grep -m1 "^ERROR" "$log"
echo "release 3.1: the busy run fails, as it must without ECO 2"
