// Sources of the register-bridge and register-file unit benches, from the repository root
rtl/csi_pkg.sv
rtl/csi_clock_gate.sv
models/ICGx1_ASAP7_75t_R.v
models/INVx1_ASAP7_75t_R.v
models/AO22x1_ASAP7_75t_R.v
rtl/csi_sync.sv
rtl/csi_reset_sync.sv
rtl/csi_regs.sv
rtl/csi_cfg_bridge.sv
tests/unit/bridge_tb.sv
tests/unit/regs_tb.sv
