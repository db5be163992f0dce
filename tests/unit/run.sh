#!/bin/sh
# Unit benches of capture, port selection, channel buffer, registers and the register bridge.
# Run from the repository root; builds and vectors go to build/unit.
set -e
out=build/unit
mkdir -p $out
python3 tests/unit/gen_front.py $out/vectors --seed "${SEED:-1}"

build() {
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$1" -j 2 --Mdir $out/$1 -f "$2" -o "$1" > $out/$1.build.log 2>&1 \
    || { tail -20 $out/$1.build.log; exit 1; }
}

build front_tb tests/unit/front.f
build bridge_tb tests/unit/bridge.f
build regs_tb tests/unit/bridge.f

status=0
for case in select full framing commit; do
  $out/front_tb/front_tb +vectors=$out/vectors/$case > $out/front_$case.log 2>&1 || true
  grep -E "BENCH (PASS|FAIL)" $out/front_$case.log || echo "BENCH FAIL front $case: no verdict"
  grep -q "BENCH PASS" $out/front_$case.log || status=1
done
for phase in 0.3 1.7 2.9 3.55; do
  $out/bridge_tb/bridge_tb +cfg_phase=$phase +seed=1 +verilator+rand+reset+2 > $out/bridge_$phase.log 2>&1 || true
  echo "$(grep -E "BENCH (PASS|FAIL)" $out/bridge_$phase.log || echo "BENCH FAIL bridge: no verdict") (clk_cfg phase $phase ns)"
  grep -q "BENCH PASS" $out/bridge_$phase.log || status=1
done
$out/regs_tb/regs_tb > $out/regs.log 2>&1 || true
grep -E "BENCH (PASS|FAIL)" $out/regs.log || echo "BENCH FAIL regs: no verdict"
grep -q "BENCH PASS" $out/regs.log || status=1
exit $status
