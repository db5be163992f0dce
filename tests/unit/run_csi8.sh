#!/bin/sh
# Unit testbenches of csi8 on its 8-lane copy from make csi8-source; run from the repository root
set -e

# The patched copy, with rtl/ and model/, and the build folder
copy=${1:-build/csi8/source}
out=${2:-build/csi8/unit}
rtl=$copy/rtl

grep -q 'localparam int LANES = 8;' $rtl/csi_pkg.sv || { echo "FAIL  $rtl is not the 8-lane copy"; exit 1; }
mkdir -p $out

for seed in 1 2 3; do
    python3 tests/unit/gen_csi8_mac_array.py $out/mac_array_$seed --seed $seed --model $copy/model
done
python3 tests/unit/gen_coef_buf.py $out/coef

build() {
    name=$1
    top=$2
    shift 2
    verilator --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -I$rtl --top-module $top -j 2 \
        -Mdir $out/obj_$name -o sim "$@" > $out/obj_$name.log 2>&1 \
        || { grep -E '%Error' $out/obj_$name.log | head -20; echo "FAIL  $name does not build"; exit 1; }
}

build mac_array csi8_mac_array_tb $rtl/csi_pkg.sv models/ICGx1_ASAP7_75t_R.v $rtl/csi_clock_gate.sv \
    $rtl/csi_lane.sv $rtl/csi_mac_array.sv tests/unit/csi8_mac_array_tb.sv
build coef csi_coef_buf_tb $rtl/csi_pkg.sv models/ICGx1_ASAP7_75t_R.v models/ICGx3_ASAP7_75t_R.v \
    $rtl/csi_clock_gate.sv $rtl/csi_sram_256x128.sv $rtl/csi_sram_256x32.sv models/fakeram_256x128.v \
    models/fakeram7_256x32.v $rtl/csi_coef_buf.sv tests/unit/csi_coef_buf_tb.sv
build ctrl csi_ctrl_tb $rtl/csi_pkg.sv models/ICGx1_ASAP7_75t_R.v $rtl/csi_clock_gate.sv $rtl/csi_ctrl.sv \
    tests/unit/csi_ctrl_tb.sv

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

for seed in 1 2 3; do
    run mac_array_$seed $out/obj_mac_array/sim +folder=$out/mac_array_$seed +seed=$seed
done
run coef $out/obj_coef/sim +folder=$out/coef
run ctrl $out/obj_ctrl/sim
exit $status
