// Unit bench of the register file's status and counters at the edges around report events
`timescale 1ns / 1ps

module regs_tb;
  import csi_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4353_4901;
  localparam logic [31:0] SHAPE_SMALL = 32'h0111_0104;
  localparam logic [31:0] SELECT_SMALL = 32'h0001_0101;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COUNT = 8'h03;
  localparam logic [7:0] ADDR_SHAPE = 8'h04;
  localparam logic [7:0] ADDR_SELECT = 8'h05;

  typedef enum int {DROP, DISCARD, SENT} event_t;
  typedef enum int {STATUS_READ, STATUS_CLEAR, COUNT_READ} request_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Request level and fields as the bridge presents them, and the event pulses
  logic        req = 1'b0;
  logic        req_we = 1'b0;
  logic [7:0]  req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        ack;
  logic [31:0] rdata;

  logic        frame_error = 1'b0;
  logic        unconfigured = 1'b0;
  logic        dropped = 1'b0;
  logic        sent = 1'b0;
  logic        capture_busy = 1'b0;
  logic        send_valid = 1'b0;

  csi_config_t  active_config;
  csi_weights_t active_weights;
  logic         configured;

  csi_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rdata          (rdata),
    .frame_error    (frame_error),
    .unconfigured   (unconfigured),
    .dropped        (dropped),
    .sent           (sent),
    .capture_busy   (capture_busy),
    .array_idle     (1'b1),
    .send_valid     (send_valid),
    .active_config  (active_config),
    .active_weights (active_weights),
    .configured     (configured)
  );

  int errors = 0;
  int trials = 0;

  task automatic fail(string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endtask

  // Edge numbers. The bench drives every input at a falling edge, so a value driven while
  // edge_count is n behaves as a flop loaded at edge n.
  int edge_count = 0;
  int execute_edge = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (u_regs.execute) begin
      execute_edge <= edge_count + 1;
    end
  end

  // Plain request, far from any event
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    req_we = write;
    req_addr = addr;
    req_wdata = data;
    req = 1'b1;
    while (!ack) @(negedge clk);
    value = rdata;
    req = 1'b0;
    while (ack) @(negedge clk);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, addr, data, value);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read 0x%02h gives %h, expected %h", what, addr, value, expected));
    end
  endtask

  // Expected state
  logic [2:0]  status_bits = '0;
  logic [15:0] sent_total = '0;
  logic [15:0] dropped_total = '0;

  function automatic logic [31:0] status_word(logic [2:0] bits, logic busy);
    return {22'd0, busy, configured, 5'd0, bits};
  endfunction

  // One request that executes offset edges after the event's edge E.
  // A request level raised while edge_count is k is taken by the synchronizer at edges k + 1
  // and k + 2, its fields load at k + 3 and it executes at k + 4, where the read data loads.
  // The event pulse is high in the cycle after E, as capture and the sequencer drive it. With
  // held set, capture (or for SENT the send context) holds the report from E - 4 on.
  task automatic meet(input event_t kind, input request_t request, input int offset,
                      input logic held);
    int          raise_edge;
    int          planned;
    int          event_edge;
    logic        acked;
    logic [31:0] value;
    logic [31:0] expected;
    logic [2:0]  event_bit;
    logic [2:0]  visible;
    logic        seen;
    logic        busy_before;
    string       what;

    what = $sformatf("%s %s at E%s%0d", kind.name(), request.name(), offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset);
    if (held) begin
      what = {what, " after a held report"};
    end

    write_reg(ADDR_STATUS, 32'h7);
    status_bits = '0;
    repeat (3) @(negedge clk);

    raise_edge = edge_count;
    planned = raise_edge + 4;
    event_edge = planned - offset;
    acked = 1'b0;
    value = 'x;
    req_we = request == STATUS_CLEAR;
    req_addr = request == COUNT_READ ? ADDR_COUNT : ADDR_STATUS;
    req_wdata = request == STATUS_CLEAR ? 32'h7 : 32'h0;
    req = 1'b1;

    // Request, pulses and report contexts, cycle by cycle
    while (edge_count <= event_edge + 2 || req || ack) begin
      if (ack && req) begin
        value = rdata;
        acked = 1'b1;
        req = 1'b0;
      end
      capture_busy = held && kind != SENT && edge_count >= event_edge - 4 && edge_count < event_edge;
      send_valid = kind == SENT && edge_count < event_edge + 1;
      frame_error = kind == DROP && edge_count == event_edge;
      unconfigured = kind == DISCARD && edge_count == event_edge;
      dropped = kind != SENT && edge_count == event_edge;
      sent = kind == SENT && edge_count == event_edge;
      @(negedge clk);
      if (edge_count > planned + 40) begin
        fail($sformatf("%s: request never acknowledged", what));
        req = 1'b0;
        break;
      end
    end
    trials++;

    if (execute_edge != planned) begin
      fail($sformatf("%s: executed at edge %0d, planned %0d", what, execute_edge, planned));
    end

    // A request sees the events of edges before its own, and an event wins over a clear at its edge
    event_bit = kind == DROP ? 3'b010 : kind == DISCARD ? 3'b100 : 3'b000;
    seen = offset >= 1;
    visible = status_bits | (seen ? event_bit : 3'b000);
    busy_before = (held || kind == SENT) && !seen;
    // A write returns the register's value before the write
    if (request == COUNT_READ) begin
      expected = {dropped_total + 16'(seen && kind != SENT), sent_total + 16'(seen && kind == SENT)};
    end else begin
      expected = status_word(visible, busy_before);
    end
    if (!acked || value !== expected) begin
      fail($sformatf("%s: read 0x%02h gives %h, expected %h", what, req_addr, value, expected));
    end

    // Afterwards the event stands once, unless a clear after its edge removed it
    if (request == STATUS_CLEAR && seen) begin
      status_bits = '0;
    end else begin
      status_bits = status_bits | event_bit;
    end
    dropped_total = dropped_total + 16'(kind != SENT);
    sent_total = sent_total + 16'(kind == SENT);
    expect_reg(ADDR_STATUS, status_word(status_bits, 1'b0), {what, ", STATUS afterwards"});
    expect_reg(ADDR_COUNT, {dropped_total, sent_total}, {what, ", COUNT afterwards"});
  endtask

  task automatic meet_all(input event_t kind);
    for (int request = STATUS_READ; request <= COUNT_READ; request++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        meet(kind, request_t'(request), offset, 1'b0);
        if (kind != SENT) begin
          meet(kind, request_t'(request), offset, 1'b1);
        end
      end
    end
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after reset");

    // Discards happen before the first commit
    meet_all(DISCARD);

    // P = 4, N3 = 1, one layer, one delay
    write_reg(ADDR_SHAPE, SHAPE_SMALL);
    write_reg(ADDR_SELECT, SELECT_SMALL);
    for (int i = 0; i < 16; i++) begin
      write_reg(8'h10 + 8'(i), 32'(i));
    end
    write_reg(ADDR_COMMIT, 32'h1);
    expect_reg(ADDR_STATUS, 32'h100 | 32'(status_bits), "STATUS after commit");

    meet_all(DROP);
    meet_all(SENT);

    $display("%0d requests met an event", trials);
    if (errors == 0) begin
      $display("BENCH PASS regs");
    end else begin
      $display("BENCH FAIL regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
