// ECO 2 cone over the registers of the release 3.1 netlist, for mapping onto spare cells.
// Inputs are register outputs as the netlist has them (scan flops give QN, so most come
// inverted) and read_data[9]'s present next state. The patched RTL sets STATUS bit 9 from busy;
// read_data[9] loads only on a STATUS read, where that bit was 0, so the new next state is the
// old one ORed with the busy term of a STATUS read out of reset.
// The term from the east end comes over about 300 um of repeated wire and arrives last, so the
// last gates on its way are spare cells given by name: it meets one gate in the east after its
// registers and two in the west before read_data[9].

// East end: the array and send contexts, beside u_ctrl and u_report_seq
module eco2_east (
  input  logic [2:0] state_n,
  input  logic       send_valid_n,
  input  logic [2:0] frame_state_n,
  output logic       east_busy
);

  logic array_idle;
  logic sent;

  // u_ctrl IDLE is 0, FRAME_SENT of u_report_seq is 4
  assign array_idle = &state_n;
  assign sent = ~frame_state_n[2] & frame_state_n[1] & frame_state_n[0];

  // east_busy = ~array_idle | (~send_valid_n & ~sent)
  OAI22x1_ASAP7_75t_R u_busy (
    .A1 (send_valid_n),
    .A2 (sent),
    .B1 (array_idle),
    .B2 (array_idle),
    .Y  (east_busy)
  );

endmodule

// West end: the capture context and the STATUS read, beside u_capture and u_regs
module eco2_west (
  input  logic       east_busy,
  input  logic       in_report_n,
  input  logic       waiting_n,
  input  logic       execute_n,
  input  logic       core_rst_n,
  input  logic [7:0] command_addr_n,
  input  logic       next_old,
  output logic       next
);

  logic west_busy;
  logic status_read;
  logic next_old_n;
  logic term_n;

  assign west_busy = ~in_report_n | ~waiting_n;
  assign status_read = ~execute_n & core_rst_n & (~command_addr_n == 8'h02);
  assign next_old_n = ~next_old;

  // term_n = ~(status_read & (west_busy | east_busy))
  AOI22x1_ASAP7_75t_R u_term (
    .A1 (status_read),
    .A2 (west_busy),
    .B1 (status_read),
    .B2 (east_busy),
    .Y  (term_n)
  );

  // next = next_old | ~term_n
  NAND2x1_ASAP7_75t_R u_next (
    .A (next_old_n),
    .B (term_n),
    .Y (next)
  );

endmodule
