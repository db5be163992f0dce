# Metal-only ECO, last step: the routed DEF becomes the stage's database, for the flow's final
# report and GDS merge. Every shape comes from the DEF, which the routing stage compared with the
# start.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CSI_ECO_ROUTED_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
