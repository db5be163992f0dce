// Unit testbench of csi_delay_sel against selections from the reference model
`timescale 1ns / 1ps

module csi_delay_sel_tb;
  import csi_pkg::*;

  localparam int MAX_PIECES = 16384;
  localparam int MAX_LAYERS = 1024;

  logic clk;
  logic rst_n;
  csi_config_t array_config;
  logic dump_valid;
  logic dump_ready;
  logic [1:0] dump_layer;
  logic [5:0] dump_delay;
  logic [7:0] dump_ports;
  logic dump_end;
  logic [255:0] dump_data;
  logic select_done;
  logic [1:0] select_layer;
  logic [5:0] select_start;
  logic [79:0] select_offsets;

  csi_delay_sel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .array_config   (array_config),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_layer     (dump_layer),
    .dump_delay     (dump_delay),
    .dump_ports     (dump_ports),
    .dump_end       (dump_end),
    .dump_data      (dump_data),
    .select_done    (select_done),
    .select_layer   (select_layer),
    .select_start   (select_start),
    .select_offsets (select_offsets)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [319:0] pieces [MAX_PIECES];
  logic [87:0] expected [MAX_LAYERS];
  int piece_count;
  int expect_count;
  int closed;
  int received;
  int errors;
  int stalls;
  longint offered_at;
  int worst_latency;
  longint cycle;
  longint closed_at [MAX_LAYERS];
  string folder;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Layer closes when its last piece is taken
  always @(posedge clk) begin
    if (rst_n && dump_valid && dump_ready && dump_end && (dump_delay == array_config.units - 6'd1)) begin
      closed_at[closed] = cycle;
      closed = closed + 1;
    end
  end

  // Selections, in order
  always @(posedge clk) begin
    if (rst_n && select_done) begin
      if (received >= expect_count) begin
        errors++;
        $display("unexpected selection %0d", received);
      end else begin
        logic [87:0] want;
        int latency;
        want = expected[received + 1];
        latency = int'(cycle - closed_at[received]);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if ({select_layer, select_start, select_offsets} !== want) begin
          errors++;
          if (errors <= 10) begin
            $display("selection %0d: got layer %0d s %0d offsets %h, expected layer %0d s %0d offsets %h",
                     received, select_layer, select_start, select_offsets, want[87:86], want[85:80], want[79:0]);
          end
        end
      end
      received++;
    end
  end

  initial begin
    int budget;
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/unit/delay/default";
    end
    $readmemh({folder, "/pieces.hex"}, pieces);
    $readmemh({folder, "/expect.hex"}, expected);
    piece_count = int'(pieces[0][31:0]);
    expect_count = int'(expected[0][31:0]);
    cycle = 0;
    offered_at = -1000;
    closed = 0;
    received = 0;
    errors = 0;
    stalls = 0;
    worst_latency = 0;
    rst_n = 1'b0;
    dump_valid = 1'b0;
    dump_layer = '0;
    dump_delay = '0;
    dump_ports = '0;
    dump_end = 1'b0;
    dump_data = '0;
    array_config = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    for (int n = 1; n <= piece_count; n++) begin
      logic [319:0] line;
      csi_config_t next_config;
      line = pieces[n];
      next_config = array_config;
      next_config.selected = line[292:290];
      next_config.delays = line[289:285];
      next_config.window = line[284:279];
      next_config.units = line[278:273];
      // A new configuration waits for every selection of the old one, as the array does
      if (next_config != array_config) begin
        while (received < closed) begin
          @(posedge clk);
          #0.1;
        end
        array_config = next_config;
      end
      // The idle count runs from the previous offer, as the array computes the next delay meanwhile
      while (cycle < offered_at + longint'(line[319:304]) + 1) begin
        @(posedge clk);
        #0.1;
      end
      offered_at = cycle;
      dump_valid = 1'b1;
      dump_layer = line[272:271];
      dump_delay = line[270:265];
      dump_ports = line[264:257];
      dump_end = line[256];
      dump_data = line[255:0];
      do begin
        @(posedge clk);
      end while (!dump_ready);
      #0.1;
      // Cycles beyond one a port (and one for a piece with none) are waits
      begin
        int reads;
        reads = 0;
        for (int k = 0; k < 8; k++) begin
          if (dump_ports[k] && (k / 2 < int'(array_config.selected))) begin
            reads++;
          end
        end
        if (reads == 0) begin
          reads = 1;
        end
        stalls += int'(cycle - offered_at) - reads;
      end
      dump_valid = 1'b0;
      dump_data = {8{32'hdead_beef}};
    end

    budget = 2000;
    while ((received < expect_count) && (budget > 0)) begin
      @(posedge clk);
      budget--;
    end
    repeat (20) @(posedge clk);

    $display("FIGURE selections %0d", received);
    $display("FIGURE worst_select_cycles %0d", worst_latency);
    $display("FIGURE wait_cycles %0d", stalls);
    if (errors == 0 && received == expect_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d selections", errors, received, expect_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
