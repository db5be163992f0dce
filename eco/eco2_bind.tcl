# Where the ports of the ECO 2 cone (eco/eco2_cone.sv) meet the release 3.1 netlist.
#   source INST PIN   the net on a register's or cell's output pin, tapped where it runs
#   tree INST PIN     that net or any copy of it behind buffers, tapped nearest the new load
#   behind INST PIN   the net at the input of the inverter that drives INST/PIN
#   driver INST PIN   the net that drives INST/PIN now, even once the pin has left it
#   load INST PIN     INST/PIN leaves its net for the port's new net
#   port MODULE.PORT  a port of another module of the cone
# Instance names are glob patterns that must match exactly one cell.
set eco_modules {eco2_east eco2_west}

set eco_ports {
    eco2_east.state_n[0]         {source {u_ctrl.state\[0\]*} QN}
    eco2_east.state_n[1]         {source {u_ctrl.state\[1\]*} QN}
    eco2_east.state_n[2]         {source {u_ctrl.state\[2\]*} QN}
    eco2_east.send_valid_n       {source {u_ctrl.send_valid*} QN}
    eco2_east.frame_state_n[0]   {source {u_report_seq.frame_state\[0\]*} QN}
    eco2_east.frame_state_n[1]   {source {u_report_seq.frame_state\[1\]*} QN}
    eco2_east.frame_state_n[2]   {source {u_report_seq.frame_state\[2\]*} QN}
    eco2_west.east_busy          {port eco2_east.east_busy}
    eco2_west.in_report_n        {source {u_capture.in_report*} QN}
    eco2_west.waiting_n          {source {u_capture.waiting*} QN}
    eco2_west.execute_n          {source {u_regs.execute*} QN}
    eco2_west.core_rst_n         {tree u_core_reset.u_bypass Y}
    eco2_west.command_addr_n[0]  {source {u_regs.command_addr\[0\]*} QN}
    eco2_west.command_addr_n[1]  {source {u_regs.command_addr\[1\]*} QN}
    eco2_west.command_addr_n[2]  {source {u_regs.command_addr\[2\]*} QN}
    eco2_west.command_addr_n[3]  {source {u_regs.command_addr\[3\]*} QN}
    eco2_west.command_addr_n[4]  {source {u_regs.command_addr\[4\]*} QN}
    eco2_west.command_addr_n[5]  {source {u_regs.command_addr\[5\]*} QN}
    eco2_west.command_addr_n[6]  {source {u_regs.command_addr\[6\]*} QN}
    eco2_west.command_addr_n[7]  {source {u_regs.command_addr\[7\]*} QN}
    eco2_west.next_old           {driver {u_regs.read_data\[9\]*} D}
    eco2_west.next               {load {u_regs.read_data\[9\]*} D}
}
