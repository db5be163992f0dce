#!/bin/bash
# Layout flow of one design in CI (csi, or the 8-lane csi8): synthesis through global placement,
# then its checks. scripts/ci_flow.sh [csi|csi8]
# The flow stops on an unconstrained endpoint, an illegal macro or an unconnected supply; the
# checks after it all run, and the script fails if any of them fails: a constraint that matches
# nothing, the floorplan and scan targets, equivalence and the early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."
design=${1:-csi}
export NUM_CORES=${NUM_CORES:-8}
build=build/$design
failed=()

step() {
    echo "== $design: $1 ($(date +%H:%M:%S))"
}

# Targets and early sign-off configurations of each design
# csi8 runs the base's targets under its own names (flow/csi8.mk) and has one configuration. The
# reduced revision is not placed in CI, so its early sign-off takes the synthesized netlist.
case $design in
    csi)
        target=
        placed_configs=(csi csi_fast)
        netlist_configs=(csi_reduced csi_reduced_fast)
        ;;
    csi8)
        target=csi8-
        placed_configs=(csi8)
        netlist_configs=()
        ;;
    *)
        echo "FAIL: no CI flow for design $design"
        exit 1
        ;;
esac

step "synthesis"
# Only the flow's own folders are cleared, because other parts of CI write into the same build
# folder at the same time
rm -rf "$build"/{synth,results,logs,reports,objects,equivalence,check_floorplan_bad,spare_faults} "$build"/signoff_early_*
if ! make ${target}synth; then
    echo "FAIL: synthesis stopped"
    exit 1
fi

step "layout through global placement"
if ! make ${target}place; then
    echo "FAIL: the flow stopped"
    exit 1
fi

# Early sign-off takes longest, so it starts first, on NUM_CORES, and the checks run beside it on
# two threads. A configuration on the synthesized netlist has far fewer endpoints and gets one.
step "early sign-off, beside the checks"
declare -A early_pids
early() {
    local config=$1 layout=$2 threads=$3
    signoff run signoff/$config.toml --early "$layout" --out "$build/signoff_early_$config" -j $threads \
        > "$build/signoff_early_$config.log" 2>&1 &
    early_pids[$config]=$!
}
placed_threads=$(( (NUM_CORES - ${#netlist_configs[@]}) / ${#placed_configs[@]} ))
[ $placed_threads -gt 0 ] || placed_threads=1
for config in "${placed_configs[@]}"; do
    early $config "$build/results/3_place.def" $placed_threads
done
for config in "${netlist_configs[@]}"; do
    early $config "$build/synth/csi_top.v" 1
done
export NUM_CORES=2

step "constraints that match nothing"
# Synthesis reports a failed SDC command as SDC-002; the layout steps name the object not found.
if grep -E "SDC-002|STA-0(363|366|367|368|369|471)" "$build/synth/synth.log" "$build"/logs/*.log; then
    failed+=(constraints)
fi

step "floorplan and scan targets"
make ${target}check-floorplan || failed+=(check-floorplan)
make ${target}check-floorplan-bad || failed+=(check-floorplan-bad)

step "spare cell fabric"
make ${target}check-spares || failed+=(check-spares)
make ${target}check-spares-bad || failed+=(check-spares-bad)

step "equivalence of the placed netlist with the RTL"
make ${target}equivalence || failed+=(equivalence)

step "layout picture"
make ${target}picture || failed+=(picture)

step "early sign-off results"
for config in "${placed_configs[@]}" "${netlist_configs[@]}"; do
    wait "${early_pids[$config]}" || failed+=(early-$config)
    grep -E '^(PASS|FAIL|SIGNOFF)' "$build/signoff_early_$config.log" | sed "s/^/$config: /"
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "$design flow checks failed: ${failed[*]}"
    exit 1
fi
echo "$design flow checks passed"
