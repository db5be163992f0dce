#!/bin/sh
# Unit testbenches of csi_dft_weight and csi_delay_sel; run from the repository root
set -e

out=build/unit
python3 tests/unit/gen_dft_delay.py dft $out/dft
cases=$(python3 tests/unit/gen_dft_delay.py delay $out/delay)

verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -Irtl --top-module csi_dft_weight_tb \
    -Mdir $out/obj_dft -o sim \
    rtl/csi_pkg.sv rtl/csi_dft_weight.sv tests/unit/csi_dft_weight_tb.sv > $out/obj_dft.log 2>&1
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -Irtl --top-module csi_delay_sel_tb \
    -Mdir $out/obj_delay -o sim \
    rtl/csi_pkg.sv models/ICGx1_ASAP7_75t_R.v rtl/csi_clock_gate.sv rtl/csi_delay_sel.sv \
    tests/unit/csi_delay_sel_tb.sv > $out/obj_delay.log 2>&1

status=0
run() {
    name=$1
    shift
    if "$@" > $out/$name.log 2>&1 && tail -n 20 $out/$name.log | grep -q "^BENCH PASS"; then
        echo "pass  $name  $(grep '^FIGURE' $out/$name.log | cut -d' ' -f2- | tr '\n' ' ')"
    else
        echo "FAIL  $name  (see $out/$name.log)"
        status=1
    fi
}

run dft $out/obj_dft/sim +folder=$out/dft
for c in $cases; do
    run delay_$c $out/obj_delay/sim +folder=$out/delay/$c
done
exit $status
