# Parasitics of the final layout for the hand-off views, one SPEF per extraction corner
source [file dirname [info script]]/views_kit.tcl

read_lef [dict get $kit TECH_LEF]
foreach lef [concat [dict get $kit SC_LEF] [dict get $kit ADDITIONAL_LEFS]] {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Via resistance in ohms per cut, from the platform's setRC.tcl. The extraction reads it from the
# technology, where the LEF gives none, so it is set on the cut layers as the sign-off's extraction does.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7's extraction rules hold one model, so every corner gets the same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $kit RCX_RULES]
foreach corner {SS TT FF} {
    write_spef $::env(VIEWS_DIR)/csi_top_$corner.spef
}
