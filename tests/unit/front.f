// Sources of the front-end unit bench, from the repository root
rtl/csi_pkg.sv
rtl/csi_clock_gate.sv
models/ICGx1_ASAP7_75t_R.v
models/ICGx3_ASAP7_75t_R.v
models/INVx1_ASAP7_75t_R.v
models/AO22x1_ASAP7_75t_R.v
rtl/csi_sync.sv
rtl/csi_sram_256x128.sv
models/fakeram_256x128.v
rtl/csi_regs.sv
rtl/csi_capture.sv
rtl/csi_port_sel.sv
rtl/csi_chan_buf.sv
tests/unit/front_tb.sv
