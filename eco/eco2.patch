diff --git a/design.json b/design.json
index 5e11852..21bc7e8 100644
--- a/design.json
+++ b/design.json
@@ -66,14 +66,14 @@
       "+case=configs",
       "+case=framing",
       "+case=reconfig",
-      "+case=scale",
-      "+case=portsum",
+      "+case=scale,portsum",
       "+test=stall",
       "+test=backpressure +case=configs,framing,reconfig,scale,portsum,threshold +seed=7",
       "+test=reset_traffic +seed=2",
       "+test=reset_phase +seed=3",
       "+test=reset_bridge +seed=4",
-      "+test=commit_reset +seed=5"
+      "+test=commit_reset +seed=5",
+      "+test=busy +seed=6"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/csi_model.py b/model/csi_model.py
index 29b90bf..24cf755 100644
--- a/model/csi_model.py
+++ b/model/csi_model.py
@@ -28,6 +28,7 @@ STATUS_COMMIT_ERROR = 1 << 0
 STATUS_FRAME_ERROR = 1 << 1
 STATUS_UNCONFIGURED = 1 << 2
 STATUS_CONFIGURED = 1 << 8
+STATUS_BUSY = 1 << 9
 
 # Stimulus record opcodes
 OP_END = 0x00
@@ -661,10 +662,17 @@ class Block:
 
     Events are applied in the order of the edges that execute them. A
     commit executed at the edge that accepts a report's first beat is
-    applied after that beat, so the report gets the old set.
+    applied after that beat, so the report gets the old set. A read
+    executed at the edge of a beat or a last word is applied before them,
+    so it returns the state before that edge.
+
+    With busy_bit the block models an ECO 2 build, in which STATUS bit 9
+    (busy) is 1 while a report is in the block. Other builds read 0 there,
+    and the cases are written without it, because every build plays them.
     """
 
-    def __init__(self):
+    def __init__(self, busy_bit=False):
+        self.busy_bit = busy_bit
         self.reports = []
         self.dropped = []
         self.reset()
@@ -685,6 +693,12 @@ class Block:
         self.context = None
         self.beat_count = 0
         self.captured = []
+        self.pending = 0
+
+    @property
+    def busy(self):
+        """A report is in capture, or kept and not yet sent to its last word."""
+        return self.capturing or self.pending > 0
 
     # register port
 
@@ -720,7 +734,9 @@ class Block:
         if addr == ADDR_ID:
             return ID_VALUE
         if addr == ADDR_STATUS:
-            return self.status | (STATUS_CONFIGURED if self.configured else 0)
+            busy = STATUS_BUSY if self.busy_bit and self.busy else 0
+            return (self.status | busy
+                    | (STATUS_CONFIGURED if self.configured else 0))
         if addr == ADDR_COUNT:
             return (self.sent & 0xFFFF) | (self.drop_count & 0xFFFF) << 16
         if addr == ADDR_SHAPE:
@@ -772,8 +788,16 @@ class Block:
         # Counted as sent at once; a case waits for the words before it
         # reads COUNT
         self.sent += 1
+        self.pending += 1
         return report
 
+    # report stream
+
+    def last_word(self):
+        """The last word of the oldest kept report is accepted."""
+        assert self.pending > 0, "last word with no kept report in the block"
+        self.pending -= 1
+
 
 # Case files
 
diff --git a/model/test_model.py b/model/test_model.py
index bd9ddb7..cb2b028 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -237,6 +237,94 @@ def test_commit_needs_every_shadow_register_written():
                                                  | model.STATUS_CONFIGURED)
 
 
+BUSY_CONFIG = Config(P=4, N3=1, L=2, d=2, R=2, M=1, W=1, K0=2)
+
+
+def busy_of(block):
+    return block.read(model.ADDR_STATUS) & model.STATUS_BUSY
+
+
+def send_beats(block, count, last=True):
+    for index in range(count):
+        block.beat(index, last and index == count - 1)
+
+
+def configured_block():
+    block = model.Block(busy_bit=True)
+    write_shadow_set(block, shape=BUSY_CONFIG.shape_word(),
+                     select=BUSY_CONFIG.select_word())
+    block.write(model.ADDR_COMMIT, 1)
+    assert block.read(model.ADDR_STATUS) == model.STATUS_CONFIGURED
+    return block
+
+
+def test_busy_through_a_report():
+    block = configured_block()
+    block.beat(0, False)
+    assert busy_of(block)
+    send_beats(block, 3)
+    assert len(block.reports) == 1 and busy_of(block)
+    block.last_word()
+    assert not busy_of(block)
+    assert block.read(model.ADDR_STATUS) == model.STATUS_CONFIGURED
+
+
+def test_busy_leaves_with_a_dropped_or_discarded_report():
+    block = model.Block(busy_bit=True)
+    block.beat(0, False)
+    assert busy_of(block)
+    block.beat(0, True)
+    assert not busy_of(block)
+    assert block.read(model.ADDR_STATUS) == model.STATUS_UNCONFIGURED
+
+    block = configured_block()
+    send_beats(block, 2, last=False)
+    assert busy_of(block)
+    block.beat(0, True)
+    assert not busy_of(block) and block.reports == []
+
+    # One beat enters and leaves at once
+    block.beat(0, True)
+    assert not busy_of(block)
+    assert block.read(model.ADDR_COUNT) == 2 << 16
+
+
+def test_busy_with_three_reports_inside():
+    block = configured_block()
+    send_beats(block, 4)
+    send_beats(block, 4)
+    send_beats(block, 2, last=False)
+    assert block.pending == 2 and busy_of(block)
+    block.last_word()
+    assert busy_of(block)
+    block.last_word()
+    assert busy_of(block)
+    send_beats(block, 2)
+    assert busy_of(block)
+    block.last_word()
+    assert not busy_of(block)
+
+    # A last word and a first beat at one edge keep the block busy
+    send_beats(block, 4)
+    block.last_word()
+    block.beat(0, False)
+    assert busy_of(block)
+
+
+def test_busy_cleared_by_core_reset_only():
+    block = configured_block()
+    send_beats(block, 4)
+    send_beats(block, 2, last=False)
+    assert busy_of(block)
+    block.reset()
+    assert block.read(model.ADDR_STATUS) == 0
+
+    # Builds without the bit read 0 there in any state
+    block = model.Block()
+    block.beat(0, False)
+    assert block.busy and not busy_of(block)
+
+
 def within_one_step(a, b):
     assert a.m == b.m and a.s == b.s and a.o == b.o
     for qa, qb in zip(a.quant, b.quant):
diff --git a/rtl/csi_capture.sv b/rtl/csi_capture.sv
index 39ed174..f8ca267 100644
--- a/rtl/csi_capture.sv
+++ b/rtl/csi_capture.sv
@@ -43,7 +43,10 @@ module csi_capture
   // Status events
   output logic           frame_error,
   output logic           unconfigured,
-  output logic           dropped
+  output logic           dropped,
+
+  // Report held, from its first beat until it is handed over or dropped
+  output logic           busy
 );
 
   // Framing state
@@ -109,6 +112,7 @@ module csi_capture
   end
 
   assign est_ready = ready_q;
+  assign busy = in_report | waiting;
 
   // Beat position
   always_ff @(posedge clk) begin
diff --git a/rtl/csi_regs.sv b/rtl/csi_regs.sv
index cf27fc9..b9a9c3a 100644
--- a/rtl/csi_regs.sv
+++ b/rtl/csi_regs.sv
@@ -25,6 +25,11 @@ module csi_regs
   input  logic         dropped,
   input  logic         sent,
 
+  // Report contexts
+  input  logic         capture_busy,
+  input  logic         array_idle,
+  input  logic         send_valid,
+
   // Active set
   output csi_config_t  active_config,
   output csi_weights_t active_weights,
@@ -289,6 +294,13 @@ module csi_regs
     end
   end
 
+  // Busy flag
+  // The send context stays valid in the cycle after the edge that accepts its last word, the
+  // cycle in which sent is high, so sent masks it from that edge on.
+  logic busy;
+
+  assign busy = capture_busy | ~array_idle | send_valid & ~sent;
+
   // Read data
   logic [31:0] shadow_shape;
   logic [31:0] shadow_select;
@@ -311,7 +323,7 @@ module csi_regs
     end else begin
       case (command_addr)
         ADDR_ID:            read_value = ID_VALUE;
-        ADDR_STATUS:        read_value = {23'd0, configured, 5'd0, status};
+        ADDR_STATUS:        read_value = {22'd0, busy, configured, 5'd0, status};
         ADDR_COUNT:         read_value = {dropped_count, sent_count};
         ADDR_SHAPE:         read_value = shadow_shape;
         ADDR_SELECT:        read_value = shadow_select;
diff --git a/rtl/csi_top.sv b/rtl/csi_top.sv
index 39efc0e..5425928 100644
--- a/rtl/csi_top.sv
+++ b/rtl/csi_top.sv
@@ -75,6 +75,9 @@ module csi_top
   logic         unconfigured;
   logic         dropped;
   logic         sent;
+  logic         capture_busy;
+  logic         job_ready;
+  logic         send_valid;
 
   csi_config_t  active_config;
   csi_weights_t active_weights;
@@ -112,6 +115,9 @@ module csi_top
     .unconfigured   (unconfigured),
     .dropped        (dropped),
     .sent           (sent),
+    .capture_busy   (capture_busy),
+    .array_idle     (job_ready),
+    .send_valid     (send_valid),
     .active_config  (active_config),
     .active_weights (active_weights),
     .configured     (configured)
@@ -128,7 +134,6 @@ module csi_top
   logic [39:0]    pair_sum;
 
   logic           job_valid;
-  logic           job_ready;
   csi_config_t    job_config;
   csi_weights_t   job_weights;
   logic           job_half;
@@ -162,7 +167,8 @@ module csi_top
     .job_half       (job_half),
     .frame_error    (frame_error),
     .unconfigured   (unconfigured),
-    .dropped        (dropped)
+    .dropped        (dropped),
+    .busy           (capture_busy)
   );
 
   csi_port_sel u_port_sel (
@@ -206,7 +212,6 @@ module csi_top
   csi_port_list_t array_ports;
   logic           array_half;
 
-  logic           send_valid;
   csi_config_t    send_config;
   logic [3:0]     send_offset;
   csi_starts_t    send_starts;
diff --git a/tb/README.rst b/tb/README.rst
index e0bee78..55700e3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,6 +64,9 @@ latency                          where rpt_ready is held high and every beat
                                  group gives a report, each report leaves
                                  within 7,500 x 8 / LANES cycles of its last
                                  beat
+busy bit                         STATUS bit 9 of every register read is 0 or
+                                 1 as the monitors predict it, or masked where
+                                 they cannot (see Busy bit)
 hangs                            est_ready low for 60,000 cycles, no report
                                  word for 60,000 cycles while one is expected,
                                  no cfg_ack for 2,000 clk_cfg cycles, or a run
@@ -80,8 +83,9 @@ the master fills cfg_we, cfg_addr and cfg_wdata with random values.
 Runs
 ----
 
-The twelve runs together take about 6 s of simulation in Verilator at
-LANES = 4.
+The twelve runs together take about 8 s of simulation in Verilator at
+LANES = 4. The scale and portsum cases share one run, because the sign-off
+command takes at most twelve runs.
 
 ============= ==================================== ==================================== ==================
 run           plusargs                             covers                               reference
@@ -97,10 +101,10 @@ framing       ``+case=framing``                    est_last early, late and miss
 reconfig      ``+case=reconfig``                   shadow writes in three orders with   DR-3, Configuration
                                                    a first beat between them, an        and contexts
                                                    illegal commit
-scale         ``+case=scale``                      full scale against 2^-8, a weak      DR-4, SR-2, SR-3
-                                                   layer, a wrapping delay window
-portsum       ``+case=portsum``                    a wrapping best port window with     DR-2
-                                                   the next report's beats at once
+scale,        ``+case=scale,portsum``              full scale against 2^-8, a weak      DR-4, SR-2, SR-3,
+portsum                                            layer, a wrapping delay window; a    DR-2
+                                                   wrapping best port window with the
+                                                   next report's beats at once
 stall         ``+test=stall``                      workload with rpt_ready low for      SR-1, Configuration
                                                    2,500 cycles before report 0 and     and contexts
                                                    for twice the latency bound before
@@ -142,6 +146,11 @@ commit_reset  ``+test=commit_reset +seed=5``       a commit caught by a 20 ns
                                                    shadow writes and their commit; each
                                                    of the 18 shadow registers left out
                                                    once after a core reset
+busy          ``+test=busy +seed=6``               STATUS busy through every phase of   Registers
+                                                   a report, in dropped and discarded
+                                                   reports, with three reports inside,
+                                                   after each reset alone and with the
+                                                   stream stopped (see Busy bit)
 ============= ==================================== ==================================== ==================
 
 The reset tests need a case in which every beat group gives one report and all
@@ -171,6 +180,76 @@ model's header. The other outcomes that the reset tests check are these:
   written one, every other shadow register is unchanged, and a write whose
   acknowledge arrived has taken effect.
 
+Busy bit
+--------
+
+STATUS bit 9 (busy) is 1 while a report is in the block, from the edge that
+accepts its first beat to the edge that accepts its last word, or its est_last
+beat when it is dropped or discarded. A read returns busy as it was before the
+edge at which it executes. Wherever the bench reads STATUS, bit 9 is checked
+exactly when the monitors know busy at every edge from raising cfg_req to
+cfg_ack, and masked otherwise.
+
+In case runs the monitors count beats since the last est_last, and they count
+the reports still to leave when every beat group of the case gives a report.
+In the other cases (framing), a group that ended is in doubt until the next
+SYNC, which waits for every report sent so far, and reads in between are
+masked. The expected values in the case files leave bit 9 at 0, so the bench
+sets it from its own prediction. Every STATUS check of the reset tests comes
+when no report is in the block, and expects busy 0.
+
+The busy run uses the portsum case unless ``+case`` names another, with the
+same needs as the reset tests. It holds rpt_ready low itself and raises it
+only to take words. It places a read's execution edge from the port timing:
+cfg_req is registered at the first clk_cfg edge after it rises, and the core
+executes the request at the fourth clk_core edge after that one. The bench
+stretches one clk_cfg low phase by less than a period, so that this clk_cfg
+edge falls in the middle of a clk_core cycle, and then puts a beat or the last
+word on the execution edge or on an edge before it. It fails if the transfer
+misses that edge. The sticky bits are masked in the reads placed at an
+est_last, because only the edge at which busy falls is specified there. Every
+other read checks the whole of STATUS.
+
+==================== ==========================================================
+step                 STATUS reads
+==================== ==========================================================
+idle                 0x000 before the first commit, 0x100 after it
+discarded reports    two whole reports before the first commit: 0x200 with the
+                     stream paused halfway; est_last on the read's edge gives
+                     busy 1, one edge earlier busy 0; 0x004 afterwards
+report phases        first beat on the read's edge 0x100, one edge earlier
+                     0x300; 0x300 with the stream paused at beat 100, in the
+                     array (est_ready back after est_last, no word offered
+                     yet), with the first word and then the last word held by
+                     rpt_ready; last word on the read's edge 0x300, one edge
+                     earlier 0x100
+handover             a first report gives the edge at which est_ready returns
+                     after est_last (capture hands the report to the array
+                     one edge before it); then one report for each read, on
+                     the est_last edge, the two edges after it and from three
+                     edges before that edge to one after it: 0x300
+dropped reports      50 beats: 0x300 halfway, est_last on the read's edge busy
+                     1, one edge earlier busy 0; one beat on either edge busy
+                     0; 0x102 afterwards
+side by side         one report held at the port and one behind it 0x300; a
+                     third in capture short of its last beat 0x300; the first
+                     one's last word one edge before the read 0x300; 0x100
+                     when all three have left
+enter and leave      a last word and the next report's first beat on one edge,
+                     one edge before the read: 0x300
+rst_cfg_n alone      16 ns with a report in the array, a read raised at the
+                     release: 0x300; the report then arrives unchanged, 0x100
+rst_core_n alone     16 ns with a report held at the port and the next one at
+                     beat 200, a read raised at the release: 0x000, COUNT 0,
+                     and no word arrives after it
+stopped stream       stream stopped at beat 100: 0x300, and again after
+                     7,500 x 8 / LANES + 100 cycles; 0x000 after a 16 ns
+                     rst_core_n; after a commit the next report matches, 0x100
+==================== ==========================================================
+
+COUNT is read after the discarded reports, the report phases, the dropped
+reports and the reports side by side.
+
 Plusargs
 --------
 
@@ -180,7 +259,7 @@ plusarg        meaning
 +case=A,B      cases to run, each a folder of tests/cases or a path
                with a slash; both resets are applied between cases
 +test=NAME     case (default), stall, backpressure, reset_traffic,
-               reset_phase, reset_bridge or commit_reset
+               reset_phase, reset_bridge, commit_reset or busy
 +part=NAME     play only part NAME of commit_reset (caught, split
                or flags), or all three when absent
 +seed=N        seed of the random choices and of the clk_cfg phase
diff --git a/tb/csi_tb.sv b/tb/csi_tb.sv
index 2ab4799..f68090c 100644
--- a/tb/csi_tb.sv
+++ b/tb/csi_tb.sv
@@ -43,6 +43,7 @@ module csi_tb;
   localparam logic [31:0] STATUS_FRAME_ERROR = 32'h0000_0002;
   localparam logic [31:0] STATUS_UNCONFIGURED = 32'h0000_0004;
   localparam logic [31:0] STATUS_CONFIGURED = 32'h0000_0100;
+  localparam logic [31:0] STATUS_BUSY = 32'h0000_0200;
   localparam logic [31:0] STATUS_STICKY = 32'h0000_0007;
 
   // Waits longer than these are hangs
@@ -230,6 +231,36 @@ module csi_tb;
   longint dual_transfer_cycle = -1;
   longint word_transfer_cycle = -1;
 
+  // What the stream monitors know of busy: 0, 1 or unknown. A beat group closed
+  // in a case where every group gives a report is inside until its last word.
+  // Otherwise its fate is unknown until the next SYNC, which waits for every
+  // report sent so far. The simulators are not all four-state, so unknown is a
+  // value of its own.
+  localparam int BUSY_UNKNOWN = 2;
+  bit groups_report = 1'b0;
+  int reports_inside = 0;
+  int groups_unsure = 0;
+  int busy_seen = 0;
+  int busy_changes = 0;
+  longint offer_cycle = -1;
+  bit ready_before = 1'b0;
+  longint ready_rise_cycle = -1;
+
+  function automatic int busy_known();
+    if (beat_in_report > 0)
+      return 1;
+    if (groups_unsure > 0)
+      return BUSY_UNKNOWN;
+    return reports_inside > 0 ? 1 : 0;
+  endfunction
+
+  task automatic note_busy();
+    if (busy_known() != busy_seen) begin
+      busy_seen = busy_known();
+      busy_changes = busy_changes + 1;
+    end
+  endtask
+
   // Reset windows seen by the monitors
   bit checking = 1'b0;
   int core_release_edges = 0;
@@ -241,6 +272,7 @@ module csi_tb;
   localparam int READY_HIGH = 0;
   localparam int READY_STALL = 1;
   localparam int READY_RANDOM = 2;
+  localparam int READY_HELD = 3;
   int ready_mode = READY_HIGH;
   int stall_first = 2500;
   int stall_third = 2 * LATENCY_LIMIT;
@@ -281,6 +313,7 @@ module csi_tb;
         if (rpt_valid !== 1'b0)
           fail("rpt_valid is not low at a clk_core edge while the core is in reset");
         word_held = 1'b0;
+        ready_before = 1'b0;
       end else begin
         if ($isunknown(est_ready) || $isunknown(rpt_valid))
           fail($sformatf("est_ready %b or rpt_valid %b unknown after reset", est_ready, rpt_valid));
@@ -292,6 +325,11 @@ module csi_tb;
                          held_word[63:0], rpt_data));
         word_held = rpt_valid && !rpt_ready;
         held_word = {rpt_first, rpt_last, rpt_data};
+        if (rpt_valid)
+          offer_cycle = core_cycle;
+        if (est_ready && !ready_before)
+          ready_rise_cycle = core_cycle;
+        ready_before = est_ready;
 
         if (rpt_valid && rpt_ready) begin
           take_word();
@@ -314,12 +352,17 @@ module csi_tb;
           if (est_last) begin
             est_reports_closed = est_reports_closed + 1;
             beat_in_report = 0;
+            if (groups_report)
+              reports_inside = reports_inside + 1;
+            else
+              groups_unsure = groups_unsure + 1;
             if (latency_on) begin
               last_beat_cycle[latency_tail % LATENCY_DEPTH] = core_cycle;
               latency_tail = latency_tail + 1;
             end
           end
         end
+        note_busy();
       end
     end
     drive_ready();
@@ -360,6 +403,8 @@ module csi_tb;
           rpt_ready <= draw[17:16] != 2'b00;
         end
       end
+      READY_HELD: begin
+      end
       default: rpt_ready <= 1'b1;
     endcase
   endtask
@@ -385,6 +430,8 @@ module csi_tb;
     if (rpt_last) begin
       reports_received = reports_received + 1;
       total_reports = total_reports + 1;
+      if (reports_inside > 0)
+        reports_inside = reports_inside - 1;
       if (latency_on) begin
         if (latency_head == latency_tail)
           fail("a report ended before its last beat was accepted");
@@ -410,6 +457,9 @@ module csi_tb;
     word_in_report = 0;
     in_report = 1'b0;
     beat_in_report = 0;
+    reports_inside = 0;
+    groups_unsure = 0;
+    note_busy();
     reset_since_ack = 1'b1;
     #0.001;
     if (checking && (est_ready !== 1'b0 || rpt_valid !== 1'b0 || cfg_ack !== 1'b0))
@@ -822,8 +872,12 @@ module csi_tb;
   task automatic run_op(input int index);
     logic [159:0] entry;
     logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] mask;
     logic [7:0] address;
     int argument;
+    int changes;
+    int busy;
     entry = stim_mem[index];
     address = entry[135:128];
     argument = int'(entry[151:128]);
@@ -845,15 +899,32 @@ module csi_tb;
       end
       OP_READ: begin
         end_burst();
+        changes = busy_changes;
+        busy = busy_known();
         read_register(address, value);
-        if ((value & entry[63:32]) !== (entry[31:0] & entry[63:32]))
+        expected = entry[31:0];
+        mask = entry[63:32];
+
+        // The cases leave busy at 0. It is checked where the monitors know it
+        // at every edge that the read could have executed at.
+        if (address == REG_STATUS) begin
+          if (busy_changes == changes && busy != BUSY_UNKNOWN) begin
+            expected = busy == 1 ? expected | STATUS_BUSY : expected & ~STATUS_BUSY;
+            mask = mask | STATUS_BUSY;
+          end else begin
+            mask = mask & ~STATUS_BUSY;
+          end
+        end
+        if ((value & mask) !== (expected & mask))
           fail($sformatf("case %s record %0d: register %h reads %h, expected %h on the bits of %h",
-                         case_name, index, address, value, entry[31:0], entry[63:32]));
+                         case_name, index, address, value, expected, mask));
       end
       OP_IDLE: idle_core(argument);
       OP_SYNC: begin
         end_burst();
         wait_reports(argument);
+        groups_unsure = 0;
+        note_busy();
       end
       OP_RESET: begin
         end_burst();
@@ -869,6 +940,7 @@ module csi_tb;
     load_case(name);
     expect_all();
     latency_on = ready_mode == READY_HIGH && group_total == report_total;
+    groups_report = group_total == report_total;
     for (int i = 0; i < stim_count; i++)
       run_op(i);
     end_burst();
@@ -1004,7 +1076,7 @@ module csi_tb;
       fail($sformatf("%s: the held beat went at clk_core edge %0d after release, not 3", what, beat_probe_edge));
 
     if (core) begin
-      check_register(REG_STATUS, STATUS_UNCONFIGURED, STATUS_UNCONFIGURED | STATUS_CONFIGURED,
+      check_register(REG_STATUS, STATUS_UNCONFIGURED, STATUS_UNCONFIGURED | STATUS_CONFIGURED | STATUS_BUSY,
                      {what, ", report resumed before commit"});
       check_count_register(0, 1, {what, ", report resumed before commit"});
       configure();
@@ -1017,7 +1089,7 @@ module csi_tb;
       check_register(REG_ACTIVE_SHAPE, config_shape, 32'hFFFF_FFFF, what);
       check_register(REG_ACTIVE_SELECT, config_select, 32'hFFFF_FFFF, what);
       check_register(REG_SELECT, config_select, 32'hFFFF_FFFF, what);
-      check_register(REG_STATUS, STATUS_CONFIGURED, STATUS_CONFIGURED | STATUS_STICKY, what);
+      check_register(REG_STATUS, STATUS_CONFIGURED, STATUS_CONFIGURED | STATUS_STICKY | STATUS_BUSY, what);
       check_count_register(2, 0, what);
     end
     $display("%s: passed", what);
@@ -1054,7 +1126,7 @@ module csi_tb;
     // Not configured, so the next report is discarded
     send_group(2);
     idle_core(200);
-    check_register(REG_STATUS, STATUS_UNCONFIGURED, STATUS_UNCONFIGURED | STATUS_CONFIGURED,
+    check_register(REG_STATUS, STATUS_UNCONFIGURED, STATUS_UNCONFIGURED | STATUS_CONFIGURED | STATUS_BUSY,
                    "core reset while sending, report before commit");
     check_count_register(0, dropped, "core reset while sending, report before commit");
     configure();
@@ -1076,7 +1148,8 @@ module csi_tb;
     send_beats(0, 500, 1 << 30);
     idle_core(50);
     check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_FRAME_ERROR,
-                   STATUS_CONFIGURED | STATUS_FRAME_ERROR | STATUS_UNCONFIGURED, "core reset at beat 500, cut report");
+                   STATUS_CONFIGURED | STATUS_FRAME_ERROR | STATUS_UNCONFIGURED | STATUS_BUSY,
+                   "core reset at beat 500, cut report");
     check_count_register(0, 1, "core reset at beat 500, cut report");
     expect_report(1, 0);
     send_group(1);
@@ -1248,7 +1321,8 @@ module csi_tb;
         check_register(REG_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, what);
       end
       default: begin
-        check_register(REG_STATUS, delivered ? 32'h0 : STATUS_COMMIT_ERROR, STATUS_CONFIGURED | STATUS_STICKY, what);
+        check_register(REG_STATUS, delivered ? 32'h0 : STATUS_COMMIT_ERROR,
+                       STATUS_CONFIGURED | STATUS_STICKY | STATUS_BUSY, what);
         check_register(REG_ACTIVE_SHAPE, SHAPE_RESET, 32'hFFFF_FFFF, what);
       end
     endcase
@@ -1360,7 +1434,7 @@ module csi_tb;
     string what;
 
     what = $sformatf("commit caught by a core reset %0d clk_core edges after it was registered", edges);
-    check_register(REG_STATUS, STATUS_CONFIGURED, STATUS_CONFIGURED, {what, ", before"});
+    check_register(REG_STATUS, STATUS_CONFIGURED, STATUS_CONFIGURED | STATUS_BUSY, {what, ", before"});
     write_directed(0, 17);
 
     fork
@@ -1497,6 +1571,464 @@ module csi_tb;
       each_written_flag();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Test: STATUS busy through the phases of a report, in dropped and discarded
+  // reports, with reports side by side, across each reset alone and with the
+  // stream stopped in mid-report
+
+  int report_number = 0;
+
+  task automatic expect_next(input int group);
+    expect_report(group, report_number);
+    report_number = report_number + 1;
+  endtask
+
+  function automatic int group_length(input int group);
+    int count;
+    count = 0;
+    for (int i = group_first[group % group_total]; i <= group_last[group % group_total]; i++)
+      if (stim_mem[i][159:152] == OP_BEAT)
+        count = count + 1;
+    return count;
+  endfunction
+
+  task automatic wait_offer();
+    int waited;
+    align_core();
+    waited = 0;
+    while (rpt_valid !== 1'b1) begin
+      next_core_cycle();
+      waited = waited + 1;
+      if (waited > WORD_WAIT_CYCLES)
+        fail($sformatf("no report word offered for %0d cycles", waited));
+    end
+  endtask
+
+  // Capture holds est_ready low from a kept report's est_last until it has
+  // handed the report over to the array. We return after the edge at which the
+  // monitor first sees est_ready high again.
+  task automatic wait_handover();
+    int waited;
+    align_core();
+    waited = 0;
+    while (est_ready !== 1'b1) begin
+      next_core_cycle();
+      waited = waited + 1;
+      if (waited > BEAT_WAIT_CYCLES)
+        fail($sformatf("est_ready stayed low for %0d cycles after est_last", waited));
+    end
+    next_core_cycle();
+  endtask
+
+  // Takes the words of the report at the port up to its last, which stays offered
+  task automatic hold_last_word();
+    int remaining;
+    int goal;
+    int waited;
+    if (check_pos >= check_count)
+      fail("testbench fault: no report is expected at the report port");
+    remaining = 0;
+    while (!check_mem[(check_pos + remaining) % CHECK_DEPTH][64])
+      remaining = remaining + 1;
+    goal = words_received + remaining;
+    align_core();
+    rpt_ready = words_received < goal;
+    waited = 0;
+    while (words_received < goal || rpt_valid !== 1'b1) begin
+      next_core_cycle();
+      rpt_ready = words_received < goal;
+      waited = waited + 1;
+      if (waited > WORD_WAIT_CYCLES)
+        fail($sformatf("report %0d: no last word offered after %0d cycles", reports_received, waited));
+    end
+    if (rpt_last !== 1'b1)
+      fail("testbench fault: the word held at the report port is not the last");
+  endtask
+
+  // Events for the edge at which a STATUS read executes
+  bit place_beat = 1'b0;
+  bit place_word = 1'b0;
+  logic [127:0] place_data = '0;
+  bit place_last = 1'b0;
+
+  // Beat b of group g goes on that edge, with est_last as given
+  task automatic place_group_beat(input int group, input int beat, input bit last);
+    int seen;
+    seen = 0;
+    for (int i = group_first[group % group_total]; i <= group_last[group % group_total]; i++)
+      if (stim_mem[i][159:152] == OP_BEAT) begin
+        if (seen == beat) begin
+          place_beat = 1'b1;
+          place_data = stim_mem[i][127:0];
+          place_last = last;
+          return;
+        end
+        seen = seen + 1;
+      end
+    fail($sformatf("testbench fault: group %0d has no beat %0d", group, beat));
+  endtask
+
+  // A STATUS read that executes at a chosen clk_core edge. The bridge registers
+  // cfg_req at the first clk_cfg edge after it rises, and the core executes the
+  // request at the fourth clk_core edge after that one. We stretch one low phase
+  // of clk_cfg by less than its period, so that this clk_cfg edge falls in the
+  // middle of the cycle before those four edges and the count is exact.
+  task automatic status_read_at(input longint read_edge, input logic [31:0] expected, input logic [31:0] mask,
+                                input string what);
+    realtime registered;
+    real stretch;
+    logic [31:0] value;
+    bit done;
+
+    do begin
+      @(posedge clk_cfg);
+      registered = core_edge_time + (read_edge - 4 - core_cycle + 0.5) * core_period;
+      stretch = registered - cfg_edge_time - 2.0 * cfg_period;
+    end while (stretch >= cfg_period);
+    if (stretch < 0.0)
+      fail($sformatf("testbench fault: %s: clk_core edge %0d is too close for a read", what, read_edge));
+    cfg_stretch = stretch;
+    fork
+      register_access(1'b0, REG_STATUS, '0, value, done);
+      begin
+        wait (request_open);
+        @(posedge clk_cfg);
+        if (core_cycle != read_edge - 4 || $realtime - core_edge_time < 0.2 * core_period
+            || $realtime - core_edge_time > 0.8 * core_period)
+          fail($sformatf("testbench fault: %s: cfg_req registered at %0.3f ns, not in clk_core cycle %0d",
+                         what, $realtime, read_edge - 4));
+      end
+    join
+    if (!done)
+      fail({what, ": the read was cut by a reset"});
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", what, value, expected, mask));
+  endtask
+
+  // Drive point after the given clk_core edge
+  task automatic to_edge(input longint cycle);
+    if (core_cycle > cycle || core_cycle == cycle && drive_cycle != core_cycle)
+      fail($sformatf("testbench fault: clk_core edge %0d has passed", cycle));
+    while (core_cycle < cycle || drive_cycle != core_cycle)
+      next_core_cycle();
+  endtask
+
+  // The placed events go at the read's edge (shift 0) or the given number of
+  // edges before it
+  function automatic string placement(input int shift);
+    if (shift == 0)
+      return "at the read's edge";
+    if (shift == 1)
+      return "one edge before the read";
+    return $sformatf("%0d edges before the read", shift);
+  endfunction
+
+  task automatic placed_status_read(input int shift, input logic [31:0] expected, input logic [31:0] mask,
+                                    input string what);
+    longint read_edge;
+    string where;
+
+    where = {what, " ", placement(shift)};
+    align_core();
+    read_edge = core_cycle + 24 + shift;
+    fork
+      status_read_at(read_edge, expected, mask, where);
+      begin
+        to_edge(read_edge - shift - 1);
+        if (place_word)
+          rpt_ready = 1'b1;
+        if (place_beat) begin
+          drive_beat(place_data, place_last);
+          end_burst();
+        end else begin
+          next_core_cycle();
+        end
+        rpt_ready = 1'b0;
+        if (place_beat && beat_accept_cycle != read_edge - shift)
+          fail($sformatf("%s: the beat went at clk_core edge %0d, not at %0d", where, beat_accept_cycle,
+                         read_edge - shift));
+        if (place_word && (word_transfer_cycle != read_edge - shift || in_report))
+          fail($sformatf("%s: the last word did not go at clk_core edge %0d", where, read_edge - shift));
+      end
+    join
+    place_beat = 1'b0;
+    place_word = 1'b0;
+  endtask
+
+  // A report that enters at a beat and leaves at its last word. Its first beat
+  // and its last word go on the read's execution edge or one edge before it.
+  task automatic busy_report_phases(input int group, input int shift);
+    logic [31:0] idle;
+    logic [31:0] occupied;
+    longint closed;
+    string what;
+
+    what = $sformatf("report phases, group %0d", group);
+    idle = STATUS_CONFIGURED;
+    occupied = STATUS_CONFIGURED | STATUS_BUSY;
+    expect_next(group);
+    check_register(REG_STATUS, idle, 32'hFFFF_FFFF, {what, ", idle"});
+
+    place_group_beat(group, 0, 1'b0);
+    placed_status_read(shift, shift == 0 ? idle : occupied, 32'hFFFF_FFFF, {what, ", first beat"});
+
+    send_beats(group, 1, 99);
+    check_register(REG_STATUS, occupied, 32'hFFFF_FFFF, {what, ", stream paused in mid-capture"});
+
+    // Read after the handover and before any word is offered, so the report
+    // is in the array
+    send_beats(group, 100, 1 << 30);
+    closed = beat_accept_cycle;
+    wait_handover();
+    check_register(REG_STATUS, occupied, 32'hFFFF_FFFF, {what, ", array"});
+    if (offer_cycle > closed)
+      fail({what, ": testbench fault: the first word was offered before the read in the array ended"});
+
+    wait_offer();
+    idle_core(100);
+    check_register(REG_STATUS, occupied, 32'hFFFF_FFFF, {what, ", first word held with rpt_ready low"});
+    hold_last_word();
+    check_register(REG_STATUS, occupied, 32'hFFFF_FFFF, {what, ", last word held with rpt_ready low"});
+
+    place_word = 1'b1;
+    placed_status_read(shift, shift == 0 ? occupied : idle, 32'hFFFF_FFFF, {what, ", last word"});
+    check_register(REG_STATUS, idle, 32'hFFFF_FFFF, {what, ", after the last word"});
+    $display("%s, first beat and last word %s: passed", what, placement(shift));
+  endtask
+
+  // A report that leaves at its est_last: dropped when it is short of P x N3
+  // beats, discarded when it started unconfigured. Its est_last goes on the
+  // read's execution edge or one edge before it. The sticky bits are masked
+  // in that read, because only the edge at which busy falls is specified.
+  task automatic busy_leaving_report(input int group, input int beats, input int shift,
+                                     input logic [31:0] sticky, input string kind);
+    logic [31:0] configured;
+    logic [31:0] expected;
+    string what;
+
+    configured = sticky == STATUS_FRAME_ERROR ? STATUS_CONFIGURED : 32'h0;
+    what = beats == 1 ? {kind, " report of one beat"} : $sformatf("%s report of %0d beats", kind, beats);
+    write_register(REG_STATUS, STATUS_STICKY);
+    check_register(REG_STATUS, configured, 32'hFFFF_FFFF, {what, ", idle"});
+
+    if (beats > 1) begin
+      send_beats(group, 0, beats / 2 - 1);
+      check_register(REG_STATUS, configured | STATUS_BUSY, 32'hFFFF_FFFF, {what, ", stream paused in mid-capture"});
+      send_beats(group, beats / 2, beats - 2);
+    end
+
+    // A one-beat report enters and leaves at the same edge
+    expected = shift == 0 && beats > 1 ? configured | STATUS_BUSY : configured;
+    place_group_beat(group, beats - 1, 1'b1);
+    placed_status_read(shift, expected, STATUS_CONFIGURED | STATUS_BUSY, {what, ", est_last"});
+    idle_core(20);
+    check_register(REG_STATUS, configured | sticky, 32'hFFFF_FFFF, {what, ", after est_last"});
+    $display("%s, est_last %s: passed", what, placement(shift));
+  endtask
+
+  // Reads around the handover from capture to the array, one report for each.
+  // The first report measures the edge at which est_ready returns after est_last,
+  // and the others read from three edges before that one to one edge after it,
+  // and on the est_last edge and the two after it.
+  task automatic busy_handover_sweep();
+    int length;
+    longint closed;
+    int delay;
+    int shifts [8];
+
+    length = group_length(2);
+    expect_next(2);
+    send_group(2);
+    closed = beat_accept_cycle;
+    wait_handover();
+    delay = int'(ready_rise_cycle - closed);
+    rpt_ready = 1'b1;
+    wait_expected();
+    rpt_ready = 1'b0;
+    $display("handover: est_ready returns %0d edges after est_last", delay);
+
+    shifts = '{0, 1, 2, delay - 3, delay - 2, delay - 1, delay, delay + 1};
+    foreach (shifts[i]) begin
+      if (shifts[i] < 0)
+        shifts[i] = 0;
+      expect_next(2);
+      send_beats(2, 0, length - 2);
+      place_group_beat(2, length - 1, 1'b1);
+      placed_status_read(shifts[i], STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, "handover, est_last");
+      closed = beat_accept_cycle;
+      wait_handover();
+      if (ready_rise_cycle - closed != delay)
+        fail($sformatf("handover: testbench fault: est_ready returned %0d edges after est_last, not %0d",
+                       ready_rise_cycle - closed, delay));
+      rpt_ready = 1'b1;
+      wait_expected();
+      rpt_ready = 1'b0;
+    end
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, "handover, after the reports");
+    $display("handover, reads 0 to 2 and %0d to %0d edges after est_last: passed", delay - 3, delay + 1);
+  endtask
+
+  // Three reports: one held at the report port, one behind it in the array and
+  // one in capture short of its last beat. The first one's last word leaves one
+  // edge before a read.
+  task automatic busy_side_by_side();
+    int length;
+    string what;
+
+    what = "reports side by side";
+    expect_next(0);
+    expect_next(1);
+    expect_next(2);
+    send_group(0);
+    wait_offer();
+    send_group(1);
+    wait_handover();
+    check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF,
+                   {what, ", one held at the report port and one in the array"});
+    length = group_length(2);
+    send_beats(2, 0, length - 2);
+    check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF,
+                   {what, ", a third in capture"});
+
+    hold_last_word();
+    place_word = 1'b1;
+    placed_status_read(1, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, {what, ", the first one's last word"});
+
+    send_beats(2, length - 1, length - 1);
+    rpt_ready = 1'b1;
+    wait_expected();
+    rpt_ready = 1'b0;
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", all sent"});
+    $display("%s: passed", what);
+  endtask
+
+  // One report's last word and the next one's first beat on one edge
+  task automatic busy_enter_and_leave();
+    string what;
+
+    what = "a last word and the next first beat at one edge";
+    expect_next(3);
+    expect_next(0);
+    send_group(3);
+    hold_last_word();
+    place_word = 1'b1;
+    place_group_beat(0, 0, 1'b0);
+    placed_status_read(1, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, what);
+
+    send_beats(0, 1, 1 << 30);
+    rpt_ready = 1'b1;
+    wait_expected();
+    rpt_ready = 1'b0;
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", after"});
+    $display("%s: passed", what);
+  endtask
+
+  // rst_cfg_n alone leaves a report in the array, and the read right after the
+  // release still finds it
+  task automatic busy_cfg_reset();
+    longint closed;
+    string what;
+
+    what = "rst_cfg_n alone with a report in the array";
+    expect_next(1);
+    send_group(1);
+    closed = beat_accept_cycle;
+    wait_handover();
+    to_mid_cycle(0.45);
+    if (offer_cycle > closed)
+      fail({what, ": testbench fault: the first word was offered before the reset"});
+    apply_reset(1'b0, 1'b1, reset_min);
+    check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, {what, ", read at the release"});
+
+    rpt_ready = 1'b1;
+    wait_expected();
+    rpt_ready = 1'b0;
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", after the report"});
+    $display("%s: passed", what);
+  endtask
+
+  // rst_core_n alone with one report held at the report port and the next one
+  // in capture. After it no word may arrive, so rpt_ready stays high.
+  task automatic busy_core_reset();
+    string what;
+
+    what = "rst_core_n alone in mid-report";
+    expect_next(2);
+    send_group(2);
+    wait_offer();
+    send_beats(3, 0, 199);
+    check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, {what, ", before"});
+    to_mid_cycle(0.45);
+    apply_reset(1'b1, 1'b0, reset_min);
+    report_number = 0;
+    rpt_ready = 1'b1;
+    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", read at the release"});
+    check_count_register(0, 0, what);
+    $display("%s: passed", what);
+  endtask
+
+  // An estimator that stops without est_last keeps the block busy past the
+  // latency bound, until a core reset
+  task automatic busy_stopped_stream();
+    string what;
+
+    what = "stream stopped in mid-report";
+    configure();
+    send_beats(0, 0, 99);
+    check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, what);
+    idle_core(LATENCY_LIMIT + 100);
+    check_register(REG_STATUS, STATUS_CONFIGURED | STATUS_BUSY, 32'hFFFF_FFFF, {what, ", after the latency bound"});
+    to_mid_cycle(0.45);
+    apply_reset(1'b1, 1'b0, reset_min);
+    report_number = 0;
+    wait_core_out_of_reset();
+    wait_cfg_out_of_reset();
+    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", after rst_core_n"});
+
+    configure();
+    expect_next(1);
+    send_group(1);
+    wait_expected();
+    check_register(REG_STATUS, STATUS_CONFIGURED, 32'hFFFF_FFFF, {what, ", next report"});
+    check_count_register(1, 0, {what, ", next report"});
+    $display("%s: passed", what);
+  endtask
+
+  task automatic test_busy();
+    load_case(case_list);
+    require_uniform_case();
+    next_core_cycle();
+    ready_mode = READY_HELD;
+    rpt_ready = 1'b0;
+
+    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "idle before the first commit");
+    busy_leaving_report(0, group_length(0), 0, STATUS_UNCONFIGURED, "discarded");
+    busy_leaving_report(1, group_length(1), 1, STATUS_UNCONFIGURED, "discarded");
+    check_count_register(0, 2, "discarded reports");
+    write_register(REG_STATUS, STATUS_STICKY);
+
+    configure();
+    busy_report_phases(0, 0);
+    busy_report_phases(1, 1);
+    busy_handover_sweep();
+    check_count_register(11, 2, "report phases");
+
+    busy_leaving_report(2, 50, 0, STATUS_FRAME_ERROR, "dropped");
+    busy_leaving_report(3, 50, 1, STATUS_FRAME_ERROR, "dropped");
+    busy_leaving_report(0, 1, 0, STATUS_FRAME_ERROR, "dropped");
+    busy_leaving_report(1, 1, 1, STATUS_FRAME_ERROR, "dropped");
+    check_count_register(11, 6, "dropped reports");
+    write_register(REG_STATUS, STATUS_STICKY);
+
+    busy_side_by_side();
+    busy_enter_and_leave();
+    busy_cfg_reset();
+    check_count_register(17, 6, "reports side by side");
+
+    busy_core_reset();
+    busy_stopped_stream();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -1511,6 +2043,8 @@ module csi_tb;
       test_name = field;
     if ($value$plusargs("case=%s", field))
       case_list = field;
+    else if (test_name == "busy")
+      case_list = "portsum";
     if ($value$plusargs("seed=%d", seed))
       random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     if ($value$plusargs("period_ns=%f", period))
@@ -1574,6 +2108,10 @@ module csi_tb;
         cut_on_reset = 1'b1;
         test_commit_reset();
       end
+      "busy": begin
+        cut_on_reset = 1'b1;
+        test_busy();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
