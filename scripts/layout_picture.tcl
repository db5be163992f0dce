# Picture of a placed or routed DEF: DEF_FILE=... PICTURE=... [VIEW=routing] openroad -exit scripts/layout_picture.tcl
set def_file $::env(DEF_FILE)
set picture $::env(PICTURE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
}
read_def $def_file

# Placed: macros and the placement density, without the grid and pins, which would hide them.
# Routed (VIEW=routing): the signal layers, without the M8 and M9 supply straps over them.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "placement"}]
# A routed picture at full width comes to over half a megabyte, so it is drawn smaller
set width 900
if {$view eq "routing"} {
    set hidden_layers {M1 M8 M9 V7 V8}
    set width 500
} else {
    set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
set options {}
foreach layer $hidden_layers {
    lappend options -display_option [list Layers/$layer false]
}
if {$view ne "routing"} {
    lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $width {*}$options $picture
