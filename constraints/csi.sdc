# Constraints of csi_top, shared by every mode. The mode's own file sets csi_mode first, and
# csi_core_period for the functional clocks of its speed grade. Units are the kit's: ps and fF.

set csi_shift [expr {$csi_mode eq "shift"}]

# Clocks
if {$csi_shift} {
    set core_period 10000
    set cfg_period 10000
} else {
    set core_period $csi_core_period
    set cfg_period 4000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# clk_core
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 120 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so they get twice the derate.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# Test mode
if {$csi_mode eq "func"} {
    # Functional mode: the scan muxes select functional data
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the reset synchronizers drive the resets
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$csi_shift} {
    # Shift mode leaves scan_en free, so that shift, the scan_en tree and capture are all timed at
    # the test clock. Its budget is set with the scan ports below.
    # Shift mode: the reset pins bypass the synchronizers
    set_case_analysis 1 [get_ports scan_mode]
    # The tester holds both resets inactive while the chains shift. Left free, each reset port would
    # reach every register's synchronous reset through the bypass, under the reset bound below.
    set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]
} else {
    # The flow times the functional mode with scan_en left free, so that the shift paths get hold repair
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Channel estimate stream (clk_core)
set est_inputs [get_ports {est_valid est_last est_data[*]}]
set_input_delay {*}$core_outside -max 450 $est_inputs
set_input_delay {*}$core_outside -min 0 $est_inputs
set_output_delay {*}$core_outside -max 450 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0 [get_ports est_ready]

# Report stream (clk_core)
set rpt_outputs [get_ports {rpt_valid rpt_first rpt_last rpt_data[*]}]
set_input_delay {*}$core_outside -max 550 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 550 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs

# Register port (clk_cfg)
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 1600 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1600 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports: chains 0 to 15 shift on clk_core, chain 16 on clk_cfg
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
if {$csi_shift} {
    set scan_budget 4000
} else {
    # Outside shift mode the scan ports carry no test data, but they stay timed, on a short budget
    set scan_budget 200
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[16]}]
if {$csi_shift} {
    # scan_en reaches the flops of both clocks, so it is timed against each on the shift budget.
    # Counted from one clock into the other clock's flops it is bounded as a crossing below.
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$cfg_outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
}
if {$csi_mode eq "flow"} {
    # scan_en counts from clk_core; its paths into clk_cfg are then bounded as a crossing below.
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    # scan_en switches only between shift and capture, at the test clock, so its tree gets four
    # functional periods in the flow
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    # Hold of the scan_en tree stays at the launch edge
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Resets
# Both resets are asserted asynchronously, reach the outputs at once through the reset synchronizers,
# and are released through them, so their delay is only bounded, by the longer clock period.
set reset_bound [expr {max($core_period, $cfg_period)}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}] $reset_bound
# No hold check on the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Register bridge crossings
# In shift mode scan_en starts from both clocks, so there the bridge bounds start at the registers
# and scan_en gets bounds of its own below.
set cfg_launch [get_clocks clk_cfg]
set core_launch [get_clocks clk_core]
if {$csi_shift} {
    set cfg_launch [all_registers -clock clk_cfg]
    set core_launch [all_registers -clock clk_core]
}
# The request level and the held fields reach clk_core through the request synchronizer,
# so one clk_core period bounds their skew.
set_max_delay -ignore_clock_latency -from $cfg_launch -to [get_clocks clk_core] $core_period
# Asynchronous clocks: hold between them means nothing
set_false_path -hold -from $cfg_launch -to [get_clocks clk_core]
# The acknowledge level reaches clk_cfg through the acknowledge synchronizer, and the read data
# is held while it is up, so one clk_cfg period bounds them. In the flow mode the bound also covers
# scan_en into the scan enables of the clk_cfg flops, because scan_en counts from clk_core there.
set_max_delay -ignore_clock_latency -from $core_launch -to [get_clocks clk_cfg] $cfg_period
# Asynchronous clocks: hold between them means nothing. This also drops the flow's hold check from
# scan_en into clk_cfg, which scan_en reaches only between shift and capture.
set_false_path -hold -from $core_launch -to [get_clocks clk_cfg]

# scan_en between the clocks in shift mode
if {$csi_shift} {
    # Scan enables of each clock. The exceptions name them with -to rather than -through scan_en,
    # because the timer's search through a start port finds nothing after an unfiltered search,
    # which leaves the exceptions uncounted. Every clock gate is on clk_core, and all_registers
    # leaves the gates out.
    set core_enables [get_pins -of_objects [concat [all_registers -clock clk_core] [get_cells -filter "ref_name =~ ICG*" *]] -filter "name == SE"]
    set cfg_enables [get_pins -of_objects [all_registers -clock clk_cfg] -filter "name == SE"]
    # scan_en counted from clk_cfg also reaches the scan enables of the clk_core flops and clock gates,
    # which are timed against clk_core above. A path between the clocks must keep a bound, so this
    # copy of them gets one shift period.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to $core_enables $core_period
    # Asynchronous clocks: hold between them means nothing
    set_false_path -hold -from [get_clocks clk_cfg] -to $core_enables
    # In the same way scan_en counted from clk_core reaches the scan enables of the clk_cfg flops,
    # which are timed against clk_cfg above, and this copy gets one shift period. The netlist before
    # scan has no such enable, since no clock gate is on clk_cfg.
    if {[llength $cfg_enables]} {
        set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $cfg_enables $cfg_period
        # Asynchronous clocks: hold between them means nothing
        set_false_path -hold -from [get_clocks clk_core] -to $cfg_enables
    }
}
