// Unit testbench of csi_coef_buf: words written as the array does, then read back against the reference model
`timescale 1ns / 1ps

module csi_coef_buf_tb;
  import csi_pkg::*;

  localparam int MAX_LINES = 4096;

  localparam logic [3:0] JOB = 4'd1;
  localparam logic [3:0] WRITE = 4'd2;
  localparam logic [3:0] READ = 4'd3;
  localparam logic [3:0] IDLE = 4'd4;

  logic clk;
  logic rst_n;
  logic set;
  logic clear;
  logic norm_valid;
  logic [1:0] norm_layer;
  logic [5:0] norm_unit;
  logic [SELECTED_MAX-1:0][69:0] norm_data;
  logic busy;
  logic rd_en;
  logic [1:0] rd_layer;
  logic [5:0] rd_unit;
  logic [159:0] rd_data;
  logic [4:0] rd_shift;

  csi_coef_buf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .set        (set),
    .clear      (clear),
    .norm_valid (norm_valid),
    .norm_layer (norm_layer),
    .norm_unit  (norm_unit),
    .norm_data  (norm_data),
    .busy       (busy),
    .rd_en      (rd_en),
    .rd_layer   (rd_layer),
    .rd_unit    (rd_unit),
    .rd_data    (rd_data),
    .rd_shift   (rd_shift)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [575:0] commands [MAX_LINES];
  int command_count;
  int reads;
  int errors;
  string folder;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // A read returns its word and shift in the cycle after rd_en
  task automatic check_read(input logic [575:0] command);
    logic [159:0] want_data;
    logic [4:0] want_shift;
    want_data = command[164:5];
    want_shift = command[4:0];
    if ((rd_shift !== want_shift) || (command[562] && (rd_data !== want_data))) begin
      errors++;
      if (errors <= 10) begin
        $display("read %0d of layer %0d unit %0d: shift %0d data %h, expected shift %0d data %h", reads,
                 command[571:570], command[569:564], rd_shift, rd_data, want_shift, want_data);
      end
    end
    reads++;
  endtask

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/unit/coef";
    end
    $readmemh({folder, "/coef.hex"}, commands);
    command_count = int'(commands[0][31:0]);
    reads = 0;
    errors = 0;
    rst_n = 1'b0;
    set = 1'b0;
    clear = 1'b0;
    norm_valid = 1'b0;
    norm_layer = '0;
    norm_unit = '0;
    norm_data = '0;
    rd_en = 1'b0;
    rd_layer = '0;
    rd_unit = '0;
    repeat (4) step();
    rst_n = 1'b1;
    step();

    for (int n = 1; n <= command_count; n++) begin
      logic [575:0] command;
      command = commands[n];
      rd_en = 1'b0;
      case (command[575:572])
        JOB: begin
          set = command[563];
          clear = 1'b1;
          step();
          clear = 1'b0;
        end
        WRITE: begin
          // The word stays on the inputs for the strobe cycle and the three conversion cycles
          norm_valid = 1'b1;
          norm_layer = command[571:570];
          norm_unit = command[569:564];
          norm_data = command[559:0];
          step();
          norm_valid = 1'b0;
          repeat (3) step();
          norm_data = {SELECTED_MAX{70'h15_5555_5555_5555_5555}};
        end
        READ: begin
          rd_en = 1'b1;
          rd_layer = command[571:570];
          rd_unit = command[569:564];
          step();
          check_read(command);
        end
        IDLE: begin
          repeat (int'(command[7:0])) step();
        end
        default: begin
          errors++;
          $display("unknown command %0d on line %0d", command[575:572], n);
        end
      endcase
    end
    rd_en = 1'b0;
    step();

    $display("FIGURE reads %0d", reads);
    if (errors == 0 && busy == 1'b0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d reads", errors, reads);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
