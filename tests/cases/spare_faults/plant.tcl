# Plants one fault of each kind that the spare check judges, each in its own group, into a copy of
# a placed csi_top. PLACED=3_place.def OUT=bad.def openroad -exit -no_init plant.tcl
source flow/netlist_query.tcl
source scripts/logic_regions.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(PLACED)
set block [ord::get_db_block]
set planted [open $::env(OUT).planted w]

# Groups of the west column go, so the cells there lose their nearest groups
set core [$block getCoreArea]
set west [lindex [logic_regions $block [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] 123.94] 1]
lassign $west name west_x0 west_y0 west_x1 west_y1
set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set y [ord::dbu_to_microns [$box yMin]]
    set x [ord::dbu_to_microns [$box xMin]]
    if {$x < $west_x1 && $y >= $west_y0} {
        dict set removed $group 1
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && [dict exists $removed $group]} {
        odb::dbInst_destroy $inst
    }
}
puts $planted "distance [dict size $removed] groups of the west column removed"

# Groups outside the west column for the other faults
set others {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        lappend others $group
    }
}
set others [lsort -unique $others]
lassign $others incomplete untied loaded gated chained
proc cell {group kind} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_${group}_${kind}_* [$inst getName]]} {
            return $inst
        }
    }
    error "no $kind in spare_$group"
}

odb::dbInst_destroy [cell $incomplete xor]
puts $planted "incomplete spare_$incomplete"

[[cell $untied aoi] findITerm B2] disconnect
puts $planted "untied spare_${untied}_aoi"

# A logic input moves onto a spare output
set logic_pin ""
foreach inst [$block getInsts] {
    if {[string match INVx1* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set logic_pin [$inst findITerm A]
        break
    }
}
set net [odb::dbNet_create $block planted_spare_load]
[[cell $loaded nand] findITerm Y] connect $net
$logic_pin disconnect
$logic_pin connect $net
puts $planted "loaded spare_${loaded}_nand"

# A spare flop behind a clock gate
set gated_net ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        break
    }
}
set flop [cell $gated flop]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated_net
puts $planted "gated [$flop getName]"

# A spare flop on the scan enable
set flop [cell $chained flop]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
puts $planted "chained [$flop getName]"

close $planted
write_def $::env(OUT)
