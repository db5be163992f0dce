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

step "synthesis and layout through global placement"
rm -rf "$build"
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

step "early sign-off: the placed base and the reduced revision's synthesized netlist, at both speed grades, side by side"
# CI does not place the revision: its level is held to its constraints on the netlist before scan.
# The four runs are independent and light, so they share the cores.
early_threads=$(( NUM_CORES / 4 > 0 ? NUM_CORES / 4 : 1 ))
declare -A early_pids
for config in csi csi_fast csi_reduced csi_reduced_fast; do
    case $config in
        csi_reduced*) layout="$build/synth/csi_top.v" ;;
        *) layout="$build/results/3_place.def" ;;
    esac
    signoff run signoff/$config.toml --early "$layout" --out "$build/signoff_early_$config" -j "$early_threads" \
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
