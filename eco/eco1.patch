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
