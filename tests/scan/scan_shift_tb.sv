// Shifts a known pattern through every scan chain of the netlist and checks it at scan_out
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int WALK_CYCLES = 64;
  localparam int EXTRA_CYCLES = 2 * WALK_CYCLES + 96;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         est_ready;
  logic         rpt_valid;
  logic         rpt_first;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // Shift mode: resets held inactive, scan_mode takes them around the synchronizers
  csi_top dut (
    .est_valid  (1'b0),
    .est_ready  (est_ready),
    .est_last   (1'b0),
    .est_data   (128'd0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b0),
    .rpt_first  (rpt_first),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1)
  );

  // Clocks at the shift period, clk_cfg a quarter period behind
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) clk_cfg = ~clk_cfg;
  end

  function automatic int longest(input bit core, input bit cfg);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((CHAIN_ON_CFG[chain] ? cfg : core) && CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int MAX_CYCLES = longest(1'b1, 1'b1) + EXTRA_CYCLES;

  // A walking one, a walking zero, then random bits, different in every chain
  bit pattern [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];
  int compared [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < $size(pattern, 2); cycle++) begin
        if (cycle < WALK_CYCLES) begin
          pattern[chain][cycle] = (cycle % 8) == ((cycle / 8 + chain) % 8);
        end else if (cycle < 2 * WALK_CYCLES) begin
          pattern[chain][cycle] = (cycle % 8) != ((cycle / 8 + chain) % 8);
        end else begin
          pattern[chain][cycle] = $urandom_range(1);
        end
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      compared[chain] = 0;
    end
  end

  // Drive at the falling edge, after sampling what the last rising edge shifted out
  task automatic shift(input bit on_cfg, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_cfg) begin
        @(negedge clk_cfg);
      end else begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_CFG[chain] != on_cfg) continue;
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    fork
      shift(1'b0, longest(1'b1, 1'b0) + EXTRA_CYCLES);
      shift(1'b1, longest(1'b0, 1'b1) + EXTRA_CYCLES);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 2 * WALK_CYCLES) begin
        $display("chain %0d %s length %0d %s: %0d bits out, ok", chain, CHAIN_ON_CFG[chain] ? "clk_cfg" : "clk_core",
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", compared[chain]);
      end else begin
        $display("chain %0d %s length %0d %s: %0d of %0d bits wrong from cycle %0d, FAIL", chain,
                 CHAIN_ON_CFG[chain] ? "clk_cfg" : "clk_core", CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", errors[chain], compared[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
