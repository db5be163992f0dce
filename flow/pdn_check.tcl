# Supply check after the grid is built: every cell's supply pins on VDD or VSS, and each net one connected grid
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are not on a supply net, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
