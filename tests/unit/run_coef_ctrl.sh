#!/bin/sh
# Unit testbenches of csi_coef_buf and csi_ctrl; run from the repository root
set -e

out=build/unit
mkdir -p $out
python3 tests/unit/gen_coef_buf.py $out/coef

verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -Irtl --top-module csi_coef_buf_tb \
    -Mdir $out/obj_coef -o sim \
    rtl/csi_pkg.sv models/ICGx1_ASAP7_75t_R.v models/ICGx3_ASAP7_75t_R.v rtl/csi_clock_gate.sv \
    rtl/csi_sram_256x128.sv rtl/csi_sram_256x32.sv models/fakeram_256x128.v models/fakeram7_256x32.v \
    rtl/csi_coef_buf.sv tests/unit/csi_coef_buf_tb.sv > $out/obj_coef.log 2>&1
verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -Irtl --top-module csi_ctrl_tb \
    -Mdir $out/obj_ctrl -o sim \
    rtl/csi_pkg.sv models/ICGx1_ASAP7_75t_R.v rtl/csi_clock_gate.sv rtl/csi_ctrl.sv \
    tests/unit/csi_ctrl_tb.sv > $out/obj_ctrl.log 2>&1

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

run coef $out/obj_coef/sim +folder=$out/coef
run ctrl $out/obj_ctrl/sim
exit $status
