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

step "early sign-off on the placed design, at both speed grades"
make early || failed+=(early)
signoff run signoff/csi_fast.toml --early "$build/results/3_place.def" --out "$build/signoff_early_fast" -j "$NUM_CORES" \
    || failed+=(early-fast)

step "early sign-off of the reduced revision on the synthesized netlist, at both speed grades"
# CI does not place the revision: its level is held to its constraints on the netlist before scan
for config in csi_reduced csi_reduced_fast; do
    signoff run signoff/$config.toml --early "$build/synth/csi_top.v" --out "$build/signoff_early_$config" -j "$NUM_CORES" \
        || failed+=(early-$config)
done

step "layout picture"
make picture || failed+=(picture)

if [ ${#failed[@]} -gt 0 ]; then
    echo "flow checks failed: ${failed[*]}"
    exit 1
fi
echo "flow checks passed"
