#!/bin/bash
# The ECO 1 bench's commit_reset run on the release 1.0 RTL: a commit caught by a core reset, and a
# configuration split by one, must each fail there. Passes when both runs fail on their own check.
# tests/cases/eco1_on_release/run.sh [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(realpath -m "${1:-build/eco1/on_release}")
make --no-print-directory eco1-source > /dev/null || exit 2
mkdir -p "$work"

python3 - design.json "$work/design.json" <<'PY' || exit 2
import json
import sys

design = json.load(open(sys.argv[1]))
design["bench"]["files"] = ["build/eco1/source/tb/csi_tb.sv"]
design["bench"]["plusargs"] = ["+test=commit_reset +part=caught +seed=5", "+test=commit_reset +part=split +seed=5"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY

scripts/bench_assertions.sh "$work/design.json" "$work/bench" > "$work/bench.txt" 2>&1
cat "$work/bench.txt"
status=0
for run in 1 2; do
    log="$work/bench/run$run.log"
    if [ ! -f "$log" ] || grep -q "^BENCH PASS" "$log" || ! grep -q "^ERROR at .*register 02 reads 00000100, expected 00000001" "$log"; then
        echo "missed: run $run did not fail on STATUS"
        status=1
    else
        grep -m1 "^ERROR" "$log"
    fi
done
[ $status -eq 0 ] && echo "release 1.0: both commit_reset parts fail, as EC-1 says"
exit $status
