#!/bin/bash
# The revision check on planted layout faults: each must be caught by its own item.
# tests/cases/revision_faults/run.sh [BASE.def] [REDUCED.def] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
base=${1:-build/csi/results/6_final.def}
reduced=${2:-build/csi_reduced/results/6_final.def}
work=${3:-build/csi_reduced/revision_faults}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"
python3 tests/cases/revision_faults/plant_layout.py "$base" "$reduced" "$work" || exit 2

check() {
    BASE="$base" REVISION="$1" OPENROAD="$openroad" "$openroad" -exit -no_init -no_splash scripts/check_revision.tcl > "$2" 2>&1
}

# The revision as it is. An item that fails here cannot show that it caught a fault.
check "$reduced" "$work/revision.txt"
grep -E '^FAIL ' "$work/revision.txt" | sed 's/^/as built: /'

status=0
while read -r file item target; do
    log="$work/${file%.def}.txt"
    check "$work/$file" "$log"
    code=$?
    line=$(grep -E "^FAIL +$item " "$log" | head -1)
    if ! grep -qE "^ok +$item " "$work/revision.txt"; then
        echo "missed: $file ($item already fails on the revision as built)"
        status=1
    elif [ "$code" -ne 0 ] && [ -n "$line" ] && grep -q '^revision check: FAIL$' "$log" \
        && { [ "$target" = "-" ] || grep -qF -- "$target" <<< "$line"; }; then
        others=$(comm -13 <(grep -E '^FAIL ' "$work/revision.txt" | awk '{print $2}' | sort) \
            <(grep -E '^FAIL ' "$log" | awk '{print $2}' | grep -vxF "$item" | sort) | tr '\n' ' ')
        echo "caught: $file ($line)${others:+; also failing: $others}"
    else
        echo "missed: $file (exit $code, ${line:-no FAIL line for $item})"
        status=1
    fi
done < "$work/faults.txt"

# A revision that is not there, and one cut off halfway
head -c "$(( $(stat -c %s "$reduced") / 2 ))" "$reduced" > "$work/truncated.def"
for file in missing.def truncated.def; do
    log="$work/${file%.def}.txt"
    check "$work/$file" "$log"
    code=$?
    if [ "$code" -ne 0 ] && grep -q '^FAIL inputs ' "$log" && grep -q '^revision check: FAIL$' "$log"; then
        echo "caught: $file ($(grep -m1 '^FAIL inputs' "$log"))"
    else
        echo "missed: $file (exit $code)"
        status=1
    fi
done
exit $status
