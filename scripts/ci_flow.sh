#!/bin/bash
# Layout flow of csi_top in CI: synthesis through global placement, then its checks.
# The flow stops on an unconstrained endpoint, an illegal macro or an unconnected supply; the
# checks after it all run, and the script fails if any of them fails: a constraint that matches
# nothing, the floorplan and scan targets, equivalence and the early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."
export NUM_CORES=${NUM_CORES:-8}
build=build/csi
failed=()

step() {
    echo "== $1 ($(date +%H:%M:%S))"
}

step "synthesis"
rm -rf "$build"
if ! make synth; then
    echo "FAIL: synthesis stopped"
    exit 1
fi

# The reduced revision's early sign-off needs only the synthesized netlist, since CI does not place
# the revision: it runs beside the layout flow
declare -A early_pids
for config in csi_reduced csi_reduced_fast; do
    signoff run signoff/$config.toml --early "$build/synth/csi_top.v" --out "$build/signoff_early_$config" -j 2 \
        > "$build/signoff_early_$config.log" 2>&1 &
    early_pids[$config]=$!
done

step "layout through global placement"
if ! make place; then
    echo "FAIL: the flow stopped"
    exit 1
fi

step "constraints that match nothing"
# Synthesis reports a failed SDC command as SDC-002; the layout steps name the object not found.
if grep -E "SDC-002|STA-0(363|366|367|368|369|471)" "$build/synth/synth.log" "$build"/logs/*.log; then
    failed+=(constraints)
fi

step "floorplan and scan targets"
make check-floorplan || failed+=(check-floorplan)
make check-floorplan-bad || failed+=(check-floorplan-bad)

step "spare cell fabric"
make check-spares || failed+=(check-spares)
make check-spares-bad || failed+=(check-spares-bad)

step "equivalence of the placed netlist with the RTL"
make equivalence || failed+=(equivalence)

step "early sign-off: the placed base at both speed grades, side by side, and the reduced revision's"
early_threads=$(( NUM_CORES / 2 > 0 ? NUM_CORES / 2 : 1 ))
for config in csi csi_fast; do
    signoff run signoff/$config.toml --early "$build/results/3_place.def" --out "$build/signoff_early_$config" -j "$early_threads" \
        > "$build/signoff_early_$config.log" 2>&1 &
    early_pids[$config]=$!
done
for config in csi csi_fast csi_reduced csi_reduced_fast; do
    wait "${early_pids[$config]}" || failed+=(early-$config)
    grep -E '^(PASS|FAIL|SIGNOFF)' "$build/signoff_early_$config.log" | sed "s/^/$config: /"
done

step "layout picture"
make picture || failed+=(picture)

if [ ${#failed[@]} -gt 0 ]; then
    echo "flow checks failed: ${failed[*]}"
    exit 1
fi
echo "flow checks passed"
