#!/bin/sh
# Metal-only ECO routing stage: route the changed nets, splice them into the DEF, check, compare
set -u

for name in ECO_DEF_IN ECO_ROUTE_NETS ECO_TAPS ECO_DEF_OUT ECO_REPORT OPENROAD_EXE ECO_ROUTE_WIRING_HOOK TECH_LEF SC_LEF; do
    eval "value=\${$name:-}"
    if [ -z "$value" ]; then
        echo "eco_route: $name is not set" >&2
        exit 2
    fi
done
for path in "$ECO_DEF_IN" "$ECO_ROUTE_NETS" "$ECO_TAPS" "$ECO_ROUTE_WIRING_HOOK"; do
    if [ ! -f "$path" ]; then
        echo "eco_route: $path does not exist" >&2
        exit 2
    fi
done

here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON:-python3}
threads=${NUM_CORES:-4}
export ADDITIONAL_LEFS=${ADDITIONAL_LEFS:-}
export ECO_WORK_DIR=${ECO_WORK_DIR:-$(dirname "$ECO_REPORT")/eco_route}
export ECO_DEF_IN ECO_ROUTE_NETS ECO_TAPS ECO_DEF_OUT ECO_ROUTE_WIRING_HOOK TECH_LEF SC_LEF
work=$ECO_WORK_DIR
mkdir -p "$work"
for file in route.log route_summary.txt route_drc.rpt tap_check.rpt joins.txt scratch.def splice.log check.log \
    check_summary.txt check_drc.rpt plant.log planted.def compare.log compare.txt planted.log planted.txt failed_output.def; do
    rm -f "$work/$file"
done
rm -f "$ECO_DEF_OUT" "$ECO_REPORT"

status=0
timing=""
step() {
    label=$1
    shift
    start=$(date +%s)
    "$@"
    result=$?
    timing="$timing$label $(( $(date +%s) - start )) s, exit $result
"
    return $result
}

# Route in the scratch session
step route "$OPENROAD_EXE" -threads "$threads" -exit "$here/eco_route.tcl" > "$work/route.log" 2>&1 || status=1

# Splice, check and compare
if [ $status -eq 0 ]; then
    step splice "$python" "$here/../scripts/eco_def.py" splice --tech-lef "$TECH_LEF" --base "$ECO_DEF_IN" \
        --routed "$work/scratch.def" --route-nets "$ECO_ROUTE_NETS" --joins "$work/joins.txt" \
        --out "$ECO_DEF_OUT" > "$work/splice.log" 2>&1 || status=1
fi
if [ $status -eq 0 ]; then
    step check "$OPENROAD_EXE" -threads "$threads" -exit "$here/eco_route_check.tcl" > "$work/check.log" 2>&1 || status=1
fi

compare_with() {
    "$python" "$here/../scripts/eco_def.py" compare --tech-lef "$TECH_LEF" --before "$ECO_DEF_IN" --after "$1" --report "$2" \
        --route-nets "$ECO_ROUTE_NETS" --taps "$ECO_TAPS" --joins "$work/joins.txt" \
        --allowed-layers V1,M2,V2,M3,V3,M4,V4,M5
}

# The comparison also runs on a copy with two planted differences, beside the real one, and must
# fail there and name both
planted_result="not run"
if [ $status -eq 0 ]; then
    "$python" "$here/../scripts/eco_def.py" plant --input "$ECO_DEF_OUT" --route-nets "$ECO_ROUTE_NETS" --taps "$ECO_TAPS" \
        --out "$work/planted.def" > "$work/plant.log" 2>&1 || status=1
fi
if [ $status -eq 0 ]; then
    start=$(date +%s)
    compare_with "$ECO_DEF_OUT" "$work/compare.txt" > "$work/compare.log" 2>&1 &
    compare_job=$!
    compare_with "$work/planted.def" "$work/planted.txt" > "$work/planted.log" 2>&1 &
    planted_job=$!
    wait $compare_job
    compare_exit=$?
    wait $planted_job
    planted_exit=$?
    timing="${timing}compare and planted compare $(( $(date +%s) - start )) s, exit $compare_exit and $planted_exit
"
    [ $compare_exit -eq 0 ] || status=1
    held=$(sed -n 's/^planted: NETS \([^ ]*\) .*/\1/p' "$work/plant.log")
    supply=$(sed -n 's/^planted: SPECIALNETS \([^ ]*\) .*/\1/p' "$work/plant.log")
    if [ $planted_exit -eq 1 ] && [ -n "$held" ] && [ -n "$supply" ] \
        && grep -qF "FAULT held net $held changed" "$work/planted.txt" \
        && grep -qF "FAULT special net $supply changed" "$work/planted.txt" \
        && grep -q "FAULT V5 and above" "$work/planted.txt"; then
        planted_result="failed as it must (exit $planted_exit), naming held net $held, special net $supply and the V5 and above count"
    else
        planted_result="did NOT fail as it must (exit $planted_exit)"
        status=1
    fi
    rm -f "$work/planted.def"
fi

# Report
{
    echo "Metal-only ECO routing"
    echo
    echo "input   $ECO_DEF_IN"
    echo "output  $ECO_DEF_OUT"
    echo "router  $OPENROAD_EXE, $threads threads"
    echo
    echo "Routing (scratch session)"
    sed 's/^/  /' "$work/route_summary.txt" 2>/dev/null || echo "  no summary: see $work/route.log"
    echo
    echo "Checks of the patched layout"
    sed 's/^/  /' "$work/check_summary.txt" 2>/dev/null || echo "  not run"
    echo
    echo "Comparison of every net's shapes, $ECO_DEF_IN against $ECO_DEF_OUT"
    sed 's/^/  /' "$work/compare.txt" 2>/dev/null || echo "  not run"
    echo
    echo "Comparison against a copy with planted differences: $planted_result"
    sed -n 's/^planted: /  planted in /p' "$work/plant.log" 2>/dev/null
    grep -E '^(FAULT|COMPARE)' "$work/planted.txt" 2>/dev/null | sed 's/^/  /'
    echo
    echo "Run times"
    printf '%s' "$timing" | sed 's/^/  /'
    echo
    if [ $status -eq 0 ]; then
        echo "ECO ROUTE PASS"
    else
        echo "ECO ROUTE FAIL"
    fi
} > "$ECO_REPORT"
cat "$ECO_REPORT"

# A failed stage leaves no output layout behind for make to take as built
if [ $status -ne 0 ] && [ -f "$ECO_DEF_OUT" ]; then
    mv "$ECO_DEF_OUT" "$work/failed_output.def"
fi
exit $status
