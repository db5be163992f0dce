# Synthesis of csi_top with gatesyn at the slow corner.
# Run from the repository root: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR
lassign $argv file_list sdc_file out_dir
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 4}]

# Standard cells of three thresholds, then the SRAMs
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $lib_dir/$sram.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# A higher price on leaky cells keeps the SLVT share under the specification's 32%
set_layout_estimate -figures {leak_price 0.08}

# The kit's barred cells, scan flops (swapped in after the floorplan), clock gates other than the
# instantiated ones, and DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Registers keep their names, places and polarity, so that equivalence and the RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One tie cell for each constant output, so that stitching can take over scan_out
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# RTL: one file a line, and +incdir+DIR for include folders
set sources {}
set includes {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes -include $folder
    } elseif {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list_file
read_rtl -top csi_top {*}$includes {*}$sources

# Units kept as modules, only for a count of cells by unit: CSI_KEEP_UNITS lists their module names
if {[info exists env(CSI_KEEP_UNITS)]} {
    set_keep_hierarchy -in_place $env(CSI_KEEP_UNITS)
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/csi_top.v
