// Both resets at their minimum length on a netlist that starts unknown, then a first beat and register reads
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_NS = 1.0;
  localparam real CFG_NS = 4.0;
  localparam real CFG_PHASE_NS = 0.3;
  localparam real INPUT_DELAY_NS = 0.2;
  // The specification's minimum: 16 clk_core and 4 clk_cfg cycles, 16 ns at these periods
  localparam real RESET_NS = 16.0;
  localparam int WATCH_CYCLES = 400;
  localparam int BEATS = 4;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  logic         est_valid = 1'b0;
  logic         est_ready;
  logic         est_last = 1'b0;
  logic [127:0] est_data = '0;
  logic         rpt_valid;
  logic         rpt_first;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [16:0]  scan_out;

  csi_top dut (
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_last   (est_last),
    .est_data   (est_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b1),
    .rpt_first  (rpt_first),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out),
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n)
  );

  always #(CORE_NS / 2) clk_core = ~clk_core;
  initial begin
    #CFG_PHASE_NS;
    forever #(CFG_NS / 2) clk_cfg = ~clk_cfg;
  end

  int failures = 0;
  int reset_faults = 0;
  bit released = 1'b0;
  int core_edges = 0;
  int cfg_edges = 0;
  int unknown_edges = 0;

  task automatic check(input string name, input bit passed, input string detail);
    $display("%s %s %s", name, detail, passed ? "ok" : "FAIL");
    if (!passed) begin
      failures++;
    end
  endtask

  // Unknown control outputs at any edge after the release, and handshakes low in reset
  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
      if ($isunknown({est_ready, rpt_valid, rpt_first, rpt_last})) begin
        if (unknown_edges < 5) begin
          $display("clk_core edge %0d after release: est_ready %b rpt_valid %b rpt_first %b rpt_last %b",
                   core_edges, est_ready, rpt_valid, rpt_first, rpt_last);
        end
        unknown_edges++;
      end
    end else if ($time > 0 && (est_ready !== 1'b0 || rpt_valid !== 1'b0)) begin
      $display("in reset at %0t: est_ready %b rpt_valid %b", $time, est_ready, rpt_valid);
      reset_faults++;
    end
  end

  always @(posedge clk_cfg) begin
    if (released) begin
      cfg_edges++;
      if ($isunknown(cfg_ack)) begin
        if (unknown_edges < 5) begin
          $display("clk_cfg edge %0d after release: cfg_ack %b", cfg_edges, cfg_ack);
        end
        unknown_edges++;
      end
    end else if (cfg_ack !== 1'b0) begin
      $display("in reset at %0t: cfg_ack %b", $time, cfg_ack);
      reset_faults++;
    end
  end

  // Gated SRAM clocks and their enables, on the flat netlist's instance names
  wire [14:0] sram_clocks = {
    dut.\u_chan_buf.gen_bank[0].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[1].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[2].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[3].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[4].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[5].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[6].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[7].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[8].u_sram.u_macro .clk,
    dut.\u_chan_buf.gen_bank[9].u_sram.u_macro .clk,
    dut.\u_coef_buf.gen_set[0].u_wide.u_macro .clk,
    dut.\u_coef_buf.gen_set[0].u_narrow.u_macro .clk,
    dut.\u_coef_buf.gen_set[1].u_wide.u_macro .clk,
    dut.\u_coef_buf.gen_set[1].u_narrow.u_macro .clk,
    dut.\u_proj_buf.u_sram.u_macro .clk
  };
  wire [14:0] sram_enables = {
    dut.\u_chan_buf.gen_bank[0].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[1].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[2].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[3].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[4].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[5].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[6].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[7].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[8].u_sram.u_macro .ce_in,
    dut.\u_chan_buf.gen_bank[9].u_sram.u_macro .ce_in,
    dut.\u_coef_buf.gen_set[0].u_wide.u_macro .ce_in,
    dut.\u_coef_buf.gen_set[0].u_narrow.u_macro .ce_in,
    dut.\u_coef_buf.gen_set[1].u_wide.u_macro .ce_in,
    dut.\u_coef_buf.gen_set[1].u_narrow.u_macro .ce_in,
    dut.\u_proj_buf.u_sram.u_macro .ce_in
  };
  int sram_unknown_edges = 0;

  // Sampled a quarter period after each rising edge, where a gated clock shows its latch
  always @(posedge clk_core) begin
    #(CORE_NS / 4);
    if (released && $isunknown({sram_clocks, sram_enables})) begin
      if (sram_unknown_edges < 5) begin
        $display("clk_core edge %0d after release: SRAM clocks %b enables %b", core_edges, sram_clocks, sram_enables);
      end
      sram_unknown_edges++;
    end
  end

  // Report port reset gate beside the rpt pins: cleared from the reset's first instant, then one
  // edge behind the core synchronizer's output
  wire port_gate_closed_n = dut.\rpt_port_open$_DFF_PN0_ .QN;
  wire core_closed_n = dut.\u_core_reset.stage2$_DFF_PN0_ .QN;
  logic core_closed_before_n = 1'b1;
  int port_gate_faults = 0;
  int port_gate_edges = 0;

  initial begin
    #(CORE_NS / 8);
    if (port_gate_closed_n !== 1'b1) begin
      $display("port gate not cleared at %0t", $time);
      port_gate_faults++;
    end
  end

  always @(posedge clk_core) begin
    #(CORE_NS / 4);
    if (!released) begin
      if (port_gate_closed_n !== 1'b1) begin
        port_gate_faults++;
      end
    end else begin
      port_gate_edges++;
      if (port_gate_closed_n !== core_closed_before_n) begin
        if (port_gate_faults < 5) begin
          $display("clk_core edge %0d after release: port gate %b, synchronizer one edge before %b",
                   core_edges, port_gate_closed_n, core_closed_before_n);
        end
        port_gate_faults++;
      end
    end
    core_closed_before_n = core_closed_n;
  end

  // Four-phase register read
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output int cycles);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 64);
    data = cfg_rdata;
    #INPUT_DELAY_NS;
    cfg_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64 && cfg_ack !== 1'b0; wait_cycles++) begin
      @(posedge clk_cfg);
    end
    #INPUT_DELAY_NS;
  endtask

  // A short report from the first cycle after the release: discarded, because nothing is configured
  int accepted = 0;
  int first_accept = -1;
  task automatic offer_beats();
    est_valid = 1'b1;
    est_data = {$urandom, $urandom, $urandom, $urandom};
    est_last = BEATS == 1;
    for (int cycle = 1; cycle <= 64 && accepted < BEATS; cycle++) begin
      @(posedge clk_core);
      if (est_valid && est_ready === 1'b1) begin
        accepted++;
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        #(INPUT_DELAY_NS * CORE_NS);
        est_data = {$urandom, $urandom, $urandom, $urandom};
        est_last = accepted == BEATS - 1;
        est_valid = accepted < BEATS;
      end
    end
    est_valid = 1'b0;
    est_last = 1'b0;
  endtask

  logic [31:0] id;
  logic [31:0] status;
  logic [31:0] count;
  int id_cycles;
  int status_cycles;
  int count_cycles;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets from time 0, with both clocks running
    #(RESET_NS + INPUT_DELAY_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    released = 1'b1;
    $display("reset_release at %.1f ns, both resets asserted from 0 ns", $realtime);

    fork
      offer_beats();
      read_register(8'h00, id, id_cycles);
    join
    repeat (32) @(posedge clk_core);
    read_register(8'h02, status, status_cycles);
    read_register(8'h03, count, count_cycles);
    while (core_edges < WATCH_CYCLES) begin
      @(posedge clk_core);
    end

    // Results
    check("reset_outputs", !$isunknown({est_ready, rpt_valid, rpt_first, rpt_last, cfg_ack}),
          $sformatf("est_ready %b rpt_valid %b rpt_first %b rpt_last %b cfg_ack %b", est_ready, rpt_valid, rpt_first, rpt_last, cfg_ack));
    check("reset_unknown_edges", unknown_edges == 0,
          $sformatf("%0d in %0d clk_core and %0d clk_cfg edges after release", unknown_edges, core_edges, cfg_edges));
    check("reset_sram_controls", sram_unknown_edges == 0 && !$isunknown({sram_clocks, sram_enables}),
          $sformatf("15 gated SRAM clocks and enables, unknown at %0d of %0d clk_core edges after release", sram_unknown_edges, core_edges));
    // Two edges for the synchronizer, then the first cycle
    check("reset_first_beat", first_accept >= 1 && first_accept <= 3 && accepted == BEATS,
          $sformatf("offered from the first cycle, accepted at clk_core edge %0d, %0d of %0d beats", first_accept, accepted, BEATS));
    check("reset_id_read", id === 32'h4353_4901, $sformatf("0x%08h after %0d clk_cfg edges", id, id_cycles));
    check("reset_status_read", status === 32'h0000_0004, $sformatf("0x%08h, unconfigured set by the discarded report", status));
    check("reset_count_read", count === 32'h0001_0000, $sformatf("0x%08h, one report discarded", count));
    check("reset_port_gates", port_gate_faults == 0 && port_gate_closed_n === 1'b0,
          $sformatf("the rpt port gate flop cleared in reset and one edge behind the core synchronizer at %0d edges after release, %0d faults",
                    port_gate_edges, port_gate_faults));
    check("reset_handshakes_low", reset_faults == 0, $sformatf("est_ready, rpt_valid and cfg_ack low at every edge in reset, %0d faults", reset_faults));
    if (failures) begin
      $error("reset sim: FAIL, %0d faults", failures);
    end else begin
      $display("reset sim: PASS");
    end
    $finish;
  end

endmodule
