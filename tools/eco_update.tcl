# Netlist update of a functional ECO, sourced by flow/eco.tcl in laypnr. update_netlist changes
# the loaded layout until registers, SRAMs and ports get the signals of the target netlist, keeps
# every cell that still serves, and takes the wires off the nets it changes.
set changed_nets [update_netlist $::env(CSI_ECO_NETLIST)]
puts "eco: the netlist update changed $changed_nets nets"
