ECO 1: every shadow register must be written after a core reset before a commit succeeds.
diff -ruN a/rtl/csi_regs.sv b/rtl/csi_regs.sv
--- a/rtl/csi_regs.sv
+++ b/rtl/csi_regs.sv
@@ -2,7 +2,8 @@
 // The request level from clk_cfg is synchronized, and on its rising edge we copy the held
 // address, write flag and data into local registers; the request executes from those in the
 // next cycle and raises the acknowledge together with the read data. A commit copies the shadow
-// set to the active set only if every field is in range.
+// set to the active set only if every field is in range and every shadow register has been
+// written since the core reset.
 module csi_regs
   import csi_pkg::*;
 (
@@ -128,10 +129,12 @@
 
   // Shadow weights
   logic [31:0] shadow_weights [16];
+  logic [15:0] weight_written;
 
   for (genvar i = 0; i < 16; i++) begin : gen_weight
     logic        weight_clk;
     logic [31:0] weight_q;
+    logic        written_q;
 
     csi_clock_gate u_gate (
       .clk       (clk),
@@ -144,14 +147,38 @@
     always_ff @(posedge weight_clk) begin
       if (!rst_n) begin
         weight_q <= '0;
+        written_q <= 1'b0;
       end else begin
         weight_q <= command_wdata;
+        written_q <= 1'b1;
       end
     end
 
     assign shadow_weights[i] = weight_q;
+    assign weight_written[i] = written_q;
   end
 
+  // Written flags of SHAPE and SELECT; the weights keep theirs behind their clock gates
+  logic shape_written;
+  logic select_written;
+  logic complete;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shape_written <= 1'b0;
+      select_written <= 1'b0;
+    end else if (write) begin
+      if (command_addr == ADDR_SHAPE) begin
+        shape_written <= 1'b1;
+      end
+      if (command_addr == ADDR_SELECT) begin
+        select_written <= 1'b1;
+      end
+    end
+  end
+
+  assign complete = shape_written & select_written & (&weight_written);
+
   // Range check of the whole shadow set
   logic       legal;
   logic [5:0] ports;
@@ -202,7 +229,12 @@
     end
   end
 
-  assign commit_ok = commit & legal;
+  // A commit that a core reset caught runs again on the reset state, where no flag is set, so it
+  // is refused like an illegal one.
+  logic accepted;
+
+  assign accepted = legal & complete;
+  assign commit_ok = commit & accepted;
 
   // Active set, written only by a good commit
   logic active_clk;
@@ -243,7 +275,7 @@
   logic [15:0] dropped_count;
 
   assign status_clear = write && command_addr == ADDR_STATUS ? command_wdata[2:0] : 3'b000;
-  assign status_set = {unconfigured, frame_error, commit & ~legal};
+  assign status_set = {unconfigured, frame_error, commit & ~accepted};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/tb/csi_tb.sv b/tb/csi_tb.sv
--- a/tb/csi_tb.sv
+++ b/tb/csi_tb.sv
@@ -34,6 +34,12 @@
   localparam logic [31:0] SHAPE_RESET = 32'h0414_2620;
   localparam logic [31:0] SELECT_RESET = 32'h0020_0804;
 
+  // A legal shadow set that differs from the reset values
+  localparam logic [31:0] DIRECTED_SHAPE = 32'h0112_0408;
+  localparam logic [31:0] DIRECTED_SELECT = 32'h0004_0202;
+  localparam logic [31:0] DIRECTED_WEIGHT = 32'h1000_2000;
+
+  localparam logic [31:0] STATUS_COMMIT_ERROR = 32'h0000_0001;
   localparam logic [31:0] STATUS_FRAME_ERROR = 32'h0000_0002;
   localparam logic [31:0] STATUS_UNCONFIGURED = 32'h0000_0004;
   localparam logic [31:0] STATUS_CONFIGURED = 32'h0000_0100;
@@ -1196,7 +1202,8 @@
 
   // rst_core_n asserted k core cycles after a request is raised. The request
   // must execute again after the reset exactly when its acknowledge had not
-  // been delivered before the reset.
+  // been delivered before the reset. A commit follows a full legal shadow set,
+  // and its repeat on the reset state must be refused.
   task automatic core_reset_in_request(input int kind, input int delay, input real length);
     logic [31:0] returned;
     logic [31:0] written;
@@ -1210,6 +1217,8 @@
       written = written ^ 32'h0000_0100;
     if (kind == 1)
       write_register(REG_SHAPE, written);
+    if (kind == 2)
+      write_directed(0, 17);
     what = $sformatf("rst_core_n %0d cycles into a %s, %0.0f ns", delay,
                      kind == 0 ? "SHAPE write" : kind == 1 ? "SHAPE read" : "commit", length);
 
@@ -1238,7 +1247,10 @@
           fail($sformatf("%s: the read returned %h, expected %h", what, returned, delivered ? written : SHAPE_RESET));
         check_register(REG_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, what);
       end
-      default: check_register(REG_STATUS, delivered ? 32'h0 : STATUS_CONFIGURED, STATUS_CONFIGURED, what);
+      default: begin
+        check_register(REG_STATUS, delivered ? 32'h0 : STATUS_COMMIT_ERROR, STATUS_CONFIGURED | STATUS_STICKY, what);
+        check_register(REG_ACTIVE_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, what);
+      end
     endcase
   endtask
 
@@ -1323,6 +1335,169 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: a commit caught by a core reset, and a core reset between shadow
+  // writes and their commit
+
+  function automatic logic [31:0] directed_value(input int index);
+    return index == 0 ? DIRECTED_SHAPE : index == 1 ? DIRECTED_SELECT : DIRECTED_WEIGHT;
+  endfunction
+
+  // Shadow registers first to last, numbered as in shadow_address
+  task automatic write_directed(input int first, input int last);
+    for (int i = first; i <= last; i++)
+      write_register(shadow_address(i), directed_value(i));
+  endtask
+
+  // The bridge registers cfg_req at the first clk_cfg edge after it rises.
+  // Two synchronizer flops and the edge detect put the execution at clk_core
+  // edge 4 after that at the latest, and the acknowledge needs two more
+  // clk_cfg edges to come back. A reset half a cycle after clk_core edge 4 to
+  // 7 therefore falls between the execution and the rise of cfg_ack.
+  task automatic commit_caught_by_reset(input int edges, input int group);
+    logic [31:0] unused;
+    bit done;
+    realtime reset_time;
+    string what;
+
+    what = $sformatf("commit caught by a core reset %0d clk_core edges after it was registered", edges);
+    check_register(REG_STATUS, STATUS_CONFIGURED, STATUS_CONFIGURED, {what, ", before"});
+    write_directed(0, 17);
+
+    fork
+      register_access(1'b1, REG_COMMIT, 32'h1, unused, done);
+      begin
+        wait (request_open);
+        @(posedge clk_cfg);
+        repeat (edges) @(posedge clk_core);
+        #(core_period * 0.5);
+        if (positive_modulo($realtime - cfg_edge_time + 0.05, cfg_period) < 0.1)
+          #0.2;
+        reset_time = $realtime;
+        apply_reset(1'b1, 1'b0, 20.0);
+      end
+    join
+    if (!done)
+      fail({what, ": the commit did not complete"});
+    if (ack_rise_time > request_time && ack_rise_time < reset_time)
+      fail($sformatf("testbench fault: cfg_ack rose at %0.3f ns, before the reset at %0.3f ns",
+                     ack_rise_time, reset_time));
+    wait_core_out_of_reset();
+    wait_cfg_out_of_reset();
+
+    // Refused on the reset state
+    check_register(REG_STATUS, STATUS_COMMIT_ERROR, 32'hFFFF_FFFF, what);
+    check_register(REG_ACTIVE_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, what);
+    check_register(REG_ACTIVE_SELECT, SELECT_RESET, 32'hFFFF_FFFF, what);
+    check_count_register(0, 0, what);
+
+    // A 32-port, 38-unit report is discarded. Any word that it produced
+    // would arrive within the latency bound and fail as unexpected.
+    send_group(group);
+    idle_core(LATENCY_LIMIT);
+    check_register(REG_STATUS, STATUS_COMMIT_ERROR | STATUS_UNCONFIGURED, 32'hFFFF_FFFF,
+                   {what, ", report after the reset"});
+    check_count_register(0, 1, {what, ", report after the reset"});
+
+    // The same set written again commits
+    write_register(REG_STATUS, STATUS_STICKY);
+    write_directed(0, 17);
+    write_register(REG_COMMIT, 32'h1);
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", set written again"});
+    check_register(REG_ACTIVE_SHAPE, DIRECTED_SHAPE, 32'hFFFF_FFFF, {what, ", set written again"});
+    check_register(REG_ACTIVE_SELECT, DIRECTED_SELECT, 32'hFFFF_FFFF, {what, ", set written again"});
+
+    configure();
+    expect_report(group + 1, 0);
+    send_group(group + 1);
+    wait_expected();
+    check_count_register(1, 1, {what, ", report after the new commit"});
+    $display("%s: passed", what);
+  endtask
+
+  task automatic core_reset_alone();
+    next_core_cycle();
+    to_mid_cycle(0.45);
+    apply_reset(1'b1, 1'b0, reset_min);
+    wait_core_out_of_reset();
+    wait_cfg_out_of_reset();
+  endtask
+
+  task automatic reset_between_writes_and_commit(input int group);
+    string what;
+
+    what = "core reset after SHAPE, SELECT and WEIGHT0 to WEIGHT7";
+    write_directed(0, 9);
+    core_reset_alone();
+    write_directed(10, 17);
+    write_register(REG_COMMIT, 32'h1);
+    check_register(REG_STATUS, STATUS_COMMIT_ERROR, 32'hFFFF_FFFF, {what, ", commit"});
+    check_register(REG_ACTIVE_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, {what, ", commit"});
+    check_register(REG_ACTIVE_SELECT, SELECT_RESET, 32'hFFFF_FFFF, {what, ", commit"});
+
+    // Every register written again
+    write_register(REG_STATUS, STATUS_COMMIT_ERROR);
+    configure();
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", full set"});
+    check_register(REG_ACTIVE_SHAPE, config_shape, 32'hFFFF_FFFF, {what, ", full set"});
+    expect_report(group, 0);
+    send_group(group);
+    wait_expected();
+    check_count_register(1, 0, {what, ", report after the full set"});
+    $display("%s: passed", what);
+  endtask
+
+  // Each shadow register left out once after a core reset, then written
+  task automatic each_written_flag();
+    string what;
+
+    for (int missing = 0; missing < 18; missing++) begin
+      what = $sformatf("core reset, every shadow register but %h", shadow_address(missing));
+      core_reset_alone();
+      for (int i = 0; i < 18; i++)
+        if (i != missing)
+          write_register(shadow_address(i), directed_value(i));
+      write_register(REG_COMMIT, 32'h1);
+      check_register(REG_STATUS, STATUS_COMMIT_ERROR, 32'hFFFF_FFFF, what);
+      check_register(REG_ACTIVE_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, what);
+
+      write_register(REG_STATUS, STATUS_COMMIT_ERROR);
+      write_register(shadow_address(missing), directed_value(missing));
+      write_register(REG_COMMIT, 32'h1);
+      check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", then that one"});
+      check_register(REG_ACTIVE_SHAPE, DIRECTED_SHAPE, 32'hFFFF_FFFF, {what, ", then that one"});
+    end
+
+    // The flags stay set, so one register and a commit change the active set
+    write_register(REG_SELECT, 32'h0004_0302);
+    write_register(REG_COMMIT, 32'h1);
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, "SELECT alone after a commit");
+    check_register(REG_ACTIVE_SELECT, 32'h0004_0302, 32'hFFFF_FFFF, "SELECT alone after a commit");
+    $display("each written flag on its own, and a change of SELECT alone: passed");
+  endtask
+
+  // +part=caught, split or flags plays one part alone; all three by default
+  task automatic test_commit_reset();
+    int last_edge;
+    string part;
+    if (!$value$plusargs("part=%s", part))
+      part = "all";
+    if (part != "all" && part != "caught" && part != "split" && part != "flags")
+      fail($sformatf("unknown part %s", part));
+    load_case(case_list);
+    require_uniform_case();
+    configure();
+
+    last_edge = int'($floor((2.0 * cfg_period - 0.6 * core_period) / core_period));
+    if (part == "all" || part == "caught")
+      for (int edges = 4; edges <= last_edge; edges++)
+        commit_caught_by_reset(edges, 2 * (edges - 4));
+    if (part == "all" || part == "split")
+      reset_between_writes_and_commit(4);
+    if (part == "all" || part == "flags")
+      each_written_flag();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -1395,6 +1570,10 @@
         test_reset_phase();
       end
       "reset_bridge": test_reset_bridge();
+      "commit_reset": begin
+        cut_on_reset = 1'b1;
+        test_commit_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
