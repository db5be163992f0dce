// Unit testbench of csi_dft_weight against vectors from the reference model
`timescale 1ns / 1ps

module csi_dft_weight_tb;

  localparam int LATENCY = 3;
  localparam int MAX_LINES = 65536;

  logic clk;
  logic rst_n;
  logic [5:0] units;
  logic request;
  logic first;
  logic [5:0] delay;
  logic [15:0] weight_i;
  logic [15:0] weight_q;

  csi_dft_weight dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .units    (units),
    .request  (request),
    .first    (first),
    .delay    (delay),
    .weight_i (weight_i),
    .weight_q (weight_q)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [143:0] lines [MAX_LINES];
  logic [143:0] history [LATENCY];
  int count;
  int checked;
  int errors;
  string folder;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/unit/dft";
    end
    $readmemh({folder, "/dft.hex"}, lines);
    count = int'(lines[0][31:0]);
    rst_n = 1'b0;
    request = 1'b0;
    first = 1'b0;
    units = 6'd38;
    delay = 6'd0;
    for (int i = 0; i < LATENCY; i++) begin
      history[i] = '0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    for (int n = 1; n <= count + LATENCY; n++) begin
      logic [143:0] line;
      line = (n <= count) ? lines[n] : '0;
      request = line[143];
      first = line[142];
      units = line[141:136];
      delay = line[135:130];
      @(posedge clk);
      #0.1;
      for (int i = LATENCY - 1; i > 0; i--) begin
        history[i] = history[i - 1];
      end
      history[0] = line;
      if (history[LATENCY - 1][143]) begin
        checked++;
        if ({weight_q, weight_i} !== history[LATENCY - 1][31:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at line %0d: N3 %0d t %0d got DI %0d DQ %0d, expected DI %0d DQ %0d",
                     n - LATENCY + 1, history[LATENCY - 1][141:136], history[LATENCY - 1][135:130],
                     $signed(weight_i), $signed(weight_q),
                     $signed(history[LATENCY - 1][15:0]), $signed(history[LATENCY - 1][31:16]));
          end
        end
      end
    end

    $display("FIGURE weights_checked %0d", checked);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d weights wrong", errors, checked);
    end
    $finish;
  end

endmodule
