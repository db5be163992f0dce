# Wiring check of laypnr for the metal-only ECO route, sourced by flow/eco_route.tcl and
# flow/eco_route_check.tcl: opens, dead ends and rings by metal alone, every fault listed
set wiring_faults [check_wiring -verbose]
