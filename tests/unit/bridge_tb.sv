// Unit bench of the register bridge and registers across asynchronous clocks and resets
`timescale 1ns / 1ps

module bridge_tb;
  import csi_pkg::*;

  localparam logic [31:0] SHAPE_RESET = 32'h0414_2620;
  localparam logic [31:0] SELECT_RESET = 32'h0020_0804;

  realtime core_half = 0.5;
  realtime cfg_half = 2.0;
  realtime cfg_phase = 0.3;
  int      seed = 1;

  logic clk_core_free = 1'b0;
  logic core_run = 1'b1;
  logic clk_core;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  initial begin
    forever #(core_half) clk_core_free = ~clk_core_free;
  end

  // clk_core stops and starts only while it is low, as a clock gate in the chip would stop it
  assign clk_core = clk_core_free & core_run;

  initial begin
    #(cfg_phase);
    forever #(cfg_half) clk_cfg = ~clk_cfg;
  end

  // Reset synchronizers as the top has them
  logic core_reset_n;
  logic core_reset_cfg_n;
  logic cfg_reset_n;

  csi_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  csi_reset_sync u_core_reset_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_cfg_n)
  );

  csi_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (1'b0),
    .rst_n_out (cfg_reset_n)
  );

  // Register port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack_raw;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  assign cfg_ack = cfg_ack_raw & cfg_reset_n;

  logic        req;
  logic        req_we;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rdata;

  csi_config_t  active_config;
  csi_weights_t active_weights;
  logic         configured;

  csi_cfg_bridge u_bridge (
    .clk        (clk_cfg),
    .rst_n      (cfg_reset_n),
    .core_rst_n (core_reset_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack_raw),
    .cfg_rdata  (cfg_rdata),
    .req        (req),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .rdata      (rdata)
  );

  csi_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (1'b0),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rdata          (rdata),
    .frame_error    (1'b0),
    .unconfigured   (1'b0),
    .dropped        (1'b0),
    .sent           (1'b0),
    .capture_busy   (1'b0),
    .array_idle     (1'b1),
    .send_valid     (1'b0),
    .active_config  (active_config),
    .active_weights (active_weights),
    .configured     (configured)
  );

  int errors = 0;
  int repeated = 0;
  int kept_once = 0;

  task automatic fail(string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endtask

  // cfg_ack must be low whenever either reset pin is low
  always @(cfg_ack or rst_core_n or rst_cfg_n) begin
    #0.001;
    if (cfg_ack && (!rst_core_n || !rst_cfg_n)) begin
      fail("cfg_ack high during a reset");
    end
  end

  // Executions, deliveries and reset edges
  int      executions = 0;
  int      executions_after_reset = 0;
  int      deliveries = 0;
  realtime delivery_time = 0;
  realtime core_reset_time = -1;
  logic    last_execute_we = 1'b0;

  always @(posedge clk_core) begin
    if (u_regs.execute && core_reset_n) begin
      executions++;
      executions_after_reset++;
      last_execute_we = u_regs.command_we;
    end
  end

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
    executions_after_reset = 0;
  end

  always @(posedge u_bridge.ack_q) begin
    deliveries++;
    delivery_time = $realtime;
  end

  // The port as a master on clk_cfg samples it at each edge
  logic        ack_seen = 1'b0;
  logic [31:0] rdata_seen;

  always @(posedge clk_cfg) begin
    ack_seen <= cfg_ack;
    rdata_seen <= cfg_rdata;
  end

  // From a dropped request to the next request's acknowledge, cfg_ack stays low
  logic  watch_ack = 1'b0;
  int    executions_at_raise = 0;
  logic  next_raised = 1'b0;
  string watched;

  always @(posedge clk_cfg) begin
    if (watch_ack && cfg_ack) begin
      if (!cfg_req) begin
        fail($sformatf("%s: cfg_ack high while cfg_req is low after the drop", watched));
      end else if (next_raised && executions == executions_at_raise) begin
        fail($sformatf("%s: cfg_ack high before the next request executed", watched));
      end
    end
  end

  // Master on clk_cfg; a register-port reset drops the request at once
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] value, output logic done);
    done = 1'b0;
    value = 'x;
    @(negedge clk_cfg);
    while (!cfg_reset_n || cfg_ack) @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (!cfg_ack) begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (!rst_cfg_n) begin
        cfg_req = 1'b0;
        cfg_we = $urandom;
        cfg_addr = $urandom;
        cfg_wdata = $urandom;
        return;
      end
    end
    value = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_we = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    while (cfg_ack) @(negedge clk_cfg);
    done = 1'b1;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic        done;
    access(1'b1, addr, data, value, done);
    if (!done) begin
      fail("write cut short without a register-port reset");
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic        done;
    access(1'b0, addr, 32'd0, value, done);
    if (!done || value !== expected) begin
      fail($sformatf("%s: read 0x%02h gives %h, expected %h", what, addr, value, expected));
    end
  endtask

  task automatic settle();
    repeat (12) @(negedge clk_cfg);
  endtask

  // Basic accesses against a small register model
  logic [31:0] model_weights [16];
  logic [31:0] model_shape;
  logic [31:0] model_select;

  task automatic basic();
    logic [31:0] value;
    expect_reg(8'h00, 32'h4353_4901, "ID");
    expect_reg(8'h04, SHAPE_RESET, "SHAPE after reset");
    expect_reg(8'h05, SELECT_RESET, "SELECT after reset");
    expect_reg(8'h06, SHAPE_RESET, "ACTIVE_SHAPE after reset");
    expect_reg(8'h02, 32'h0, "STATUS after reset");
    for (int i = 0; i < 16; i++) begin
      expect_reg(8'h10 + 8'(i), 32'h0, "WEIGHT after reset");
    end
    for (int i = 0; i < 16; i++) begin
      model_weights[i] = $urandom;
      write_reg(8'h10 + 8'(i), model_weights[i]);
    end
    model_shape = 32'h0112_0A08;
    model_select = 32'h0003_0201;
    write_reg(8'h04, 32'hFFFF_FFFF);
    expect_reg(8'h04, 32'h0777_3F3F, "SHAPE with every bit written");
    write_reg(8'h04, model_shape);
    write_reg(8'h05, model_select);
    for (int n = 0; n < 60; n++) begin
      int i;
      i = $urandom_range(15);
      if ($urandom_range(1)) begin
        model_weights[i] = $urandom;
        write_reg(8'h10 + 8'(i), model_weights[i]);
      end else begin
        expect_reg(8'h10 + 8'(i), model_weights[i], "WEIGHT");
      end
    end
    expect_reg(8'h04, model_shape, "SHAPE");
    expect_reg(8'h05, model_select, "SELECT");
    write_reg(8'h01, 32'h1);
    expect_reg(8'h06, model_shape, "ACTIVE_SHAPE after commit");
    expect_reg(8'h07, model_select, "ACTIVE_SELECT after commit");
    expect_reg(8'h02, 32'h100, "STATUS after commit");
    expect_reg(8'h40, 32'h0, "unused address");
  endtask

  // Core reset at each point of a request, for reads and writes
  task automatic core_reset_sweep(input realtime length);
    logic [31:0] value;
    logic        done;
    logic        write;
    realtime     offset;
    logic        delivered_first;
    logic [31:0] written;

    for (int step = 0; step < 44; step++) begin
      write = step % 2 == 1;
      offset = step * 0.73 + ($urandom_range(99) / 100.0);
      model_shape = 32'h0001_0304 + 32'(step);
      written = 32'h0001_0506 + 32'(step << 8);
      write_reg(8'h04, model_shape);
      settle();
      executions = 0;
      deliveries = 0;
      core_reset_time = -1;
      fork
        access(write, 8'h04, written, value, done);
        begin
          @(posedge cfg_req);
          #(offset);
          rst_core_n = 1'b0;
          #(length);
          rst_core_n = 1'b1;
        end
      join
      // The master may finish before the reset ends
      while (!rst_core_n) @(negedge clk_cfg);
      settle();
      delivered_first = deliveries > 0 && delivery_time <= core_reset_time;
      if (!done) begin
        fail("request never completed");
      end
      if (delivered_first) begin
        kept_once++;
        if (executions_after_reset != 0) begin
          fail($sformatf("offset %0.2f: delivered request executed again after the reset", offset));
        end
        if (!write && value !== model_shape) begin
          fail($sformatf("offset %0.2f: read before the reset gives %h, expected %h", offset, value,
                         model_shape));
        end
        expect_reg(8'h04, SHAPE_RESET, "SHAPE after a reset that followed delivery");
      end else begin
        repeated++;
        if (executions_after_reset != 1) begin
          fail($sformatf("offset %0.2f: %0d executions after the reset, expected 1", offset,
                         executions_after_reset));
        end
        if (!write && value !== SHAPE_RESET) begin
          fail($sformatf("offset %0.2f: read repeated after the reset gives %h, expected %h", offset,
                         value, SHAPE_RESET));
        end
        expect_reg(8'h04, write ? written : SHAPE_RESET, "SHAPE after a repeated request");
      end
    end
  endtask

  // Core reset released between clk_cfg edges C-1 and C0 while a read's acknowledge is up
  typedef enum int {DROP_AT_C0, DROP_AT_C0_WAIT, DROP_AT_C_1, HOLD} release_master_t;

  int release_trials = 0;

  task automatic cfg_edge();
    @(posedge clk_cfg);
    #0.2;
  endtask

  task automatic release_trial(input release_master_t master, input realtime phase, input realtime length);
    logic [7:0]  addr;
    logic [31:0] expected;
    logic [31:0] value;
    realtime     release_time;
    string       what;
    int          edges;

    what = $sformatf("%s, release %0.4f ns after C-1, reset %0.1f ns", master.name(), phase, length);
    watched = what;

    // HOLD reads SHAPE, so that a read repeated on the reset state would show
    if (master == HOLD) begin
      addr = 8'h04;
      expected = 32'h0002_0600 | 32'(release_trials % 64);
      write_reg(addr, expected);
    end else begin
      addr = 8'h03;
      expected = 32'h0;
    end
    settle();

    cfg_edge();
    cfg_we = 1'b0;
    cfg_addr = addr;
    cfg_req = 1'b1;
    edges = 0;
    do begin
      cfg_edge();
      edges++;
    end while (!ack_seen && edges < 40);
    if (!ack_seen || rdata_seen !== expected) begin
      fail($sformatf("%s: read 0x%02h before the reset gives %h, expected %h", what, addr,
                     rdata_seen, expected));
    end

    // C-1 is the sixth edge from here
    release_time = $realtime - 0.2 + 24.0 + phase;
    fork
      begin
        #(release_time - length - $realtime);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
      end
    join_none
    repeat (6) cfg_edge();
    if (master == DROP_AT_C_1) begin
      cfg_req = 1'b0;
      watch_ack = 1'b1;
    end
    cfg_edge();
    if (!rst_core_n || release_time < $realtime - 4.2) begin
      fail($sformatf("%s: rst_core_n did not rise between C-1 and C0", what));
    end
    if (master == DROP_AT_C0 || master == DROP_AT_C0_WAIT) begin
      cfg_req = 1'b0;
      watch_ack = 1'b1;
    end

    if (master == HOLD) begin
      // The acknowledge shows again once the core is out of reset, with the data read before it
      edges = 0;
      do begin
        cfg_edge();
        edges++;
      end while (!ack_seen && edges < 4);
      if (!ack_seen) begin
        fail($sformatf("%s: cfg_ack did not rise again after the core reset", what));
      end else if (rdata_seen !== expected) begin
        fail($sformatf("%s: read data after the reset %h, expected %h", what, rdata_seen, expected));
      end
      if (executions_after_reset != 0) begin
        fail($sformatf("%s: delivered read executed again after the reset", what));
      end
    end else begin
      // The next request starts at the first edge that samples cfg_ack low
      if (master == DROP_AT_C0_WAIT) begin
        repeat (2) cfg_edge();
      end
      edges = 0;
      do begin
        cfg_edge();
        edges++;
      end while (ack_seen && edges < 40);
      cfg_we = 1'b0;
      cfg_addr = 8'h00;
      executions_at_raise = executions;
      next_raised = 1'b1;
      cfg_req = 1'b1;
      edges = 0;
      do begin
        cfg_edge();
        edges++;
      end while (!ack_seen && edges < 60);
      watch_ack = 1'b0;
      next_raised = 1'b0;
      value = ack_seen ? rdata_seen : 'x;
      if (value !== 32'h4353_4901) begin
        fail($sformatf("%s: ID read after the drop gives %h", what, value));
      end
    end

    cfg_req = 1'b0;
    edges = 0;
    while (ack_seen && edges < 40) begin
      cfg_edge();
      edges++;
    end
    if (ack_seen) begin
      fail($sformatf("%s: cfg_ack stuck high", what));
    end
    release_trials++;
  endtask

  // Release phases across a whole clk_cfg period, at 16 ns and a little longer
  task automatic release_sweep();
    for (int step = 0; step < 32; step++) begin
      for (int master = DROP_AT_C0; master <= HOLD; master++) begin
        release_trial(release_master_t'(master), 0.0625 + 0.125 * step, step % 2 == 0 ? 16.0 : 16.9);
      end
    end
  endtask

  // clk_core stopped at each clk_core edge of a read, as when the chip stops it just after
  // software's last poll: the read completes with its data once clk_core runs, cfg_ack falls only
  // after the core has lowered its acknowledge, and a read raised as soon as cfg_ack reads low is
  // acknowledged only after clk_core runs again, with its own data
  int stop_trials = 0;

  task automatic clock_stop_trial(input int stop_edge, input realtime stop_length);
    logic [31:0] expected;
    int          edges;
    string       what;

    what = $sformatf("clk_core stopped %0d clk_core edges into a read for %0.1f ns", stop_edge,
                     stop_length);
    expected = 32'h0003_0500 | 32'(stop_trials % 64);
    write_reg(8'h04, expected);
    settle();

    cfg_edge();
    cfg_we = 1'b0;
    cfg_addr = 8'h04;
    cfg_req = 1'b1;
    fork
      begin
        // Counted from the clk_cfg edge that registers cfg_req
        @(posedge clk_cfg);
        repeat (stop_edge) @(posedge clk_core_free);
        @(negedge clk_core_free);
        core_run = 1'b0;
        #(stop_length);
        @(negedge clk_core_free);
        core_run = 1'b1;
      end
      begin
        edges = 0;
        do begin
          cfg_edge();
          edges++;
        end while (!ack_seen && edges < 80);
        if (!ack_seen || rdata_seen !== expected) begin
          fail($sformatf("%s: read 0x04 gives %h, expected %h", what, rdata_seen, expected));
        end
        cfg_req = 1'b0;
        edges = 0;
        do begin
          cfg_edge();
          edges++;
        end while (ack_seen && edges < 80);
        if (ack_seen) begin
          fail($sformatf("%s: cfg_ack stuck high after the drop", what));
        end
        // The next read starts at the first edge that samples cfg_ack low
        cfg_addr = 8'h00;
        cfg_req = 1'b1;
        edges = 0;
        do begin
          cfg_edge();
          edges++;
          if (ack_seen && !core_run) begin
            fail($sformatf("%s: ID read acknowledged while clk_core is stopped", what));
          end
        end while (!ack_seen && edges < 80);
        if (!ack_seen || rdata_seen !== 32'h4353_4901) begin
          fail($sformatf("%s: ID read after the drop gives %h, acknowledge %b", what, rdata_seen,
                         ack_seen));
        end
        cfg_req = 1'b0;
        edges = 0;
        do begin
          cfg_edge();
          edges++;
        end while (ack_seen && edges < 80);
        if (ack_seen) begin
          fail($sformatf("%s: cfg_ack stuck high after the ID read", what));
        end
      end
    join
    stop_trials++;
  endtask

  // Stop points over the whole read, each with a stop longer than the handshake and a shorter one
  task automatic clock_stop_sweep();
    for (int stop_edge = 0; stop_edge < 32; stop_edge++) begin
      clock_stop_trial(stop_edge, 60.0);
      clock_stop_trial(stop_edge, 23.7);
    end
  endtask

  // Register-port reset at each point of a write: only the addressed register may change
  task automatic cfg_reset_sweep(input realtime length);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic        done;
    realtime     offset;

    for (int step = 0; step < 40; step++) begin
      offset = step * 0.61 + ($urandom_range(99) / 100.0);
      previous = 32'h0003_0A08 + 32'(step);
      written = 32'h0004_0B02 + 32'(step << 8);
      write_reg(8'h04, previous);
      write_reg(8'h05, model_select);
      settle();
      executions = 0;
      fork
        access(1'b1, 8'h04, written, value, done);
        begin
          @(posedge cfg_req);
          #(offset);
          rst_cfg_n = 1'b0;
          #(length);
          rst_cfg_n = 1'b1;
        end
      join
      // A request in the first cycle after the register-port reset
      @(posedge cfg_reset_n);
      access(1'b0, 8'h04, 32'd0, value, done);
      if (!done || value !== previous && value !== written) begin
        fail($sformatf("offset %0.2f: SHAPE is %h, neither %h nor %h", offset, value, previous, written));
      end
      if (executions > 2) begin
        fail($sformatf("offset %0.2f: %0d executions for a write and a read", offset, executions));
      end
      expect_reg(8'h05, model_select, "SELECT after a register-port reset");
      for (int i = 0; i < 16; i++) begin
        expect_reg(8'h10 + 8'(i), model_weights[i], "WEIGHT after a register-port reset");
      end
    end
  endtask

  // Both resets together, then an access in the first cycle after them
  task automatic both_resets(input realtime length);
    logic [31:0] value;
    logic        done;
    #($urandom_range(999) / 100.0);
    rst_core_n = 1'b0;
    #($urandom_range(30) / 10.0);
    rst_cfg_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    #($urandom_range(50) / 10.0);
    rst_cfg_n = 1'b1;
    @(posedge cfg_reset_n);
    access(1'b0, 8'h04, 32'd0, value, done);
    if (!done || value !== SHAPE_RESET) begin
      fail($sformatf("first read after both resets gives %h", value));
    end
    for (int i = 0; i < 16; i++) begin
      model_weights[i] = 32'd0;
    end
  endtask

  initial begin
    real value;
    if ($value$plusargs("cfg_half=%f", value)) begin
      cfg_half = value;
    end
    if ($value$plusargs("cfg_phase=%f", value)) begin
      cfg_phase = value;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Resets at their minimum length, from whatever state the flops start in
    #(1.3);
    #(16);
    rst_core_n = 1'b1;
    #($urandom_range(40) / 10.0);
    rst_cfg_n = 1'b1;
    @(posedge cfg_reset_n);
    basic();
    core_reset_sweep(16.0);
    core_reset_sweep(40.0);
    release_sweep();
    clock_stop_sweep();
    basic_after_core_reset();
    cfg_reset_sweep(16.0);
    both_resets(16.0);
    basic();
    $display("core resets: %0d after delivery, %0d before it", kept_once, repeated);
    $display("core resets released around a dropped or held request: %0d", release_trials);
    $display("clk_core stops in a read: %0d", stop_trials);
    if (errors == 0) begin
      $display("BENCH PASS bridge");
    end else begin
      $display("BENCH FAIL bridge: %0d errors", errors);
    end
    $finish;
  end

  task automatic basic_after_core_reset();
    rst_core_n = 1'b0;
    #(16);
    rst_core_n = 1'b1;
    settle();
    basic();
  endtask

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
