// Unit testbench of csi_mac_array at eight lanes: every lane's full-width sums against the reference model
`timescale 1ns / 1ps

module csi8_mac_array_tb;
  import csi_pkg::*;

  localparam int MAX_LINES = 65536;
  localparam int PASS_CYCLES = 4096;

  localparam logic [3:0] JOB = 4'd1;
  localparam logic [3:0] CHANNEL = 4'd2;
  localparam logic [3:0] COMBINE = 4'd3;
  localparam logic [3:0] NORM = 4'd4;
  localparam logic [3:0] PRODUCT = 4'd5;
  localparam logic [3:0] PIECE = 4'd6;
  localparam logic [3:0] WRITE = 4'd7;
  localparam logic [3:0] DRAIN = 4'd8;

  logic clk;
  logic rst_n;

  csi_config_t    array_config;
  csi_weights_t   weights;
  csi_port_list_t ports;
  logic           half;
  logic           combine_start;
  logic           combine_done;
  logic           chan_rd_en;
  logic           chan_rd_half;
  logic [10:0]    chan_rd_addr;
  logic [127:0]   chan_rd_data;
  logic           norm_valid;
  logic [1:0]     norm_layer;
  logic [5:0]     norm_unit;
  logic [SELECTED_MAX-1:0][69:0] norm_data;
  logic           project_issue;
  logic           project_first;
  logic           project_last;
  logic           project_group;
  logic           project_reproject;
  logic [1:0]     project_layer;
  logic [5:0]     project_index;
  logic           project_end;
  logic           project_layer_end;
  logic [159:0]   coef_data;
  logic [4:0]     coef_shift;
  logic [15:0]    dft_weight_i;
  logic [15:0]    dft_weight_q;
  logic           dump_valid;
  logic           dump_ready;
  logic [1:0]     dump_layer;
  logic [5:0]     dump_delay;
  logic [7:0]     dump_ports;
  logic           dump_end;
  logic [255:0]   dump_data;
  logic           piece_taken;
  logic           proj_wr_en;
  logic [5:0]     proj_wr_addr;
  logic [255:0]   proj_wr_data;
  logic           proj_layer_written;

  csi_mac_array dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .array_config       (array_config),
    .weights            (weights),
    .ports              (ports),
    .half               (half),
    .combine_start      (combine_start),
    .combine_done       (combine_done),
    .chan_rd_en         (chan_rd_en),
    .chan_rd_half       (chan_rd_half),
    .chan_rd_addr       (chan_rd_addr),
    .chan_rd_data       (chan_rd_data),
    .norm_valid         (norm_valid),
    .norm_layer         (norm_layer),
    .norm_unit          (norm_unit),
    .norm_data          (norm_data),
    .project_issue      (project_issue),
    .project_first      (project_first),
    .project_last       (project_last),
    .project_group      (project_group),
    .project_reproject  (project_reproject),
    .project_layer      (project_layer),
    .project_index      (project_index),
    .project_end        (project_end),
    .project_layer_end  (project_layer_end),
    .coef_data          (coef_data),
    .coef_shift         (coef_shift),
    .dft_weight_i       (dft_weight_i),
    .dft_weight_q       (dft_weight_q),
    .dump_valid         (dump_valid),
    .dump_ready         (dump_ready),
    .dump_layer         (dump_layer),
    .dump_delay         (dump_delay),
    .dump_ports         (dump_ports),
    .dump_end           (dump_end),
    .dump_data          (dump_data),
    .piece_taken        (piece_taken),
    .proj_wr_en         (proj_wr_en),
    .proj_wr_addr       (proj_wr_addr),
    .proj_wr_data       (proj_wr_data),
    .proj_layer_written (proj_layer_written)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [1023:0] commands [MAX_LINES];
  logic [1023:0] norm_expected [$];
  logic [1023:0] piece_expected [$];
  logic [1023:0] write_expected [$];
  int command_count;
  int errors;
  int words;
  int pieces;
  int writes;
  int started;
  int taken;
  int seed;
  longint cycle;
  string folder;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  // Channel buffer: the word read arrives in the next cycle, noise when nothing was read
  logic [127:0] channel [2][2048];

  always @(posedge clk) begin
    chan_rd_data <= chan_rd_en ? channel[chan_rd_half][chan_rd_addr] : {$urandom(), $urandom(), $urandom(), $urandom()};
  end

  // Delay selector: takes a piece in six cycles of ten
  always @(posedge clk) begin
    #0.1;
    dump_ready = $urandom_range(0, 9) < 6;
  end

  // Projection inputs carry noise while no product is issued
  task automatic idle_projection();
    project_issue = 1'b0;
    project_first = 1'($urandom());
    project_last = 1'($urandom());
    project_group = 1'($urandom());
    project_reproject = 1'($urandom());
    project_layer = 2'($urandom());
    project_index = 6'($urandom());
    project_end = 1'($urandom());
    project_layer_end = 1'($urandom());
    coef_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    coef_shift = 5'($urandom());
    dft_weight_i = 16'($urandom());
    dft_weight_q = 16'($urandom());
  endtask

  // Outputs against the expected words, in the cycle they are valid
  always @(negedge clk) begin
    logic [1023:0] want;
    if (rst_n) begin
      if (norm_valid) begin
        if (norm_expected.size() == 0) begin
          fail($sformatf("coefficient word of layer %0d unit %0d, none expected", norm_layer, norm_unit));
        end else begin
          want = norm_expected.pop_front();
          if ((norm_layer !== want[567:566]) || (norm_unit !== want[565:560])) begin
            fail($sformatf("coefficient word of layer %0d unit %0d, expected layer %0d unit %0d",
                           norm_layer, norm_unit, want[567:566], want[565:560]));
          end
          for (int k = 0; k < SELECTED_MAX; k++) begin
            if (norm_data[k] !== want[70 * k +: 70]) begin
              fail($sformatf("lane %0d, layer %0d unit %0d: re %h im %h, expected re %h im %h", k,
                             want[567:566], want[565:560], norm_data[k][34:0], norm_data[k][69:35],
                             want[70 * k +: 35], want[70 * k + 35 +: 35]));
            end
          end
          words++;
        end
      end

      if (dump_valid && dump_ready) begin
        if (!piece_taken) begin
          fail("piece_taken low while a piece is taken");
        end
        if (piece_expected.size() == 0) begin
          fail($sformatf("energy piece of layer %0d delay %0d, none expected", dump_layer, dump_delay));
        end else begin
          want = piece_expected.pop_front();
          if ((dump_layer !== want[263:262]) || (dump_delay !== want[261:256]) || (dump_ports !== want[271:264])
              || (dump_end !== want[272])) begin
            fail($sformatf("energy piece tag: layer %0d delay %0d ports %b end %b, expected %0d %0d %b %b",
                           dump_layer, dump_delay, dump_ports, dump_end, want[263:262], want[261:256],
                           want[271:264], want[272]));
          end
          for (int k = 0; k < SELECTED_MAX; k++) begin
            if (dump_data[32 * k +: 32] !== want[32 * k +: 32]) begin
              fail($sformatf("lane %0d, energy piece of layer %0d delay %0d: %h, expected %h", k,
                             want[263:262], want[261:256], dump_data[32 * k +: 32], want[32 * k +: 32]));
            end
          end
        end
        taken++;
        pieces++;
      end else if (piece_taken) begin
        fail("piece_taken high with no piece taken");
      end

      if (proj_wr_en) begin
        if (write_expected.size() == 0) begin
          fail($sformatf("projection write to %0d, none expected", proj_wr_addr));
        end else begin
          want = write_expected.pop_front();
          if ((proj_wr_addr !== want[261:256]) || (proj_layer_written !== want[262])) begin
            fail($sformatf("projection write to %0d, layer written %b, expected %0d %b", proj_wr_addr,
                           proj_layer_written, want[261:256], want[262]));
          end
          for (int k = 0; k < SELECTED_MAX; k++) begin
            if (proj_wr_data[32 * k +: 32] !== want[32 * k +: 32]) begin
              fail($sformatf("lane %0d, projection write to %0d: %h, expected %h", k, want[261:256],
                             proj_wr_data[32 * k +: 32], want[32 * k +: 32]));
            end
          end
        end
        writes++;
      end else if (proj_layer_written) begin
        fail("proj_layer_written without a write");
      end
    end
  end

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/csi8/unit/mac_array";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/mac_array.hex"}, commands);
    command_count = int'(commands[0][31:0]);
    cycle = 0;
    errors = 0;
    words = 0;
    pieces = 0;
    writes = 0;
    started = 0;
    taken = 0;

    $display("FIGURE lanes %0d", LANES);
    if (LANES != 8) begin
      $display("BENCH FAIL: csi_pkg gives %0d lanes; this bench is for the 8-lane copy", LANES);
      $finish;
    end

    rst_n = 1'b0;
    array_config = '0;
    weights = '0;
    ports = '0;
    half = 1'b0;
    combine_start = 1'b0;
    idle_projection();
    repeat (4) step();
    rst_n = 1'b1;
    step();

    for (int n = 1; n <= command_count; n++) begin
      logic [1023:0] command;
      int waited;
      command = commands[n];
      case (command[1023:1020])
        JOB: begin
          array_config = command[39:0];
          ports = command[79:40];
          half = command[80];
          weights = command[607:96];
        end
        CHANNEL: begin
          channel[command[139]][command[138:128]] = command[127:0];
        end
        COMBINE: begin
          while ((n < command_count) && (commands[n + 1][1023:1020] == NORM)) begin
            n++;
            norm_expected.push_back(commands[n]);
          end
          combine_start = 1'b1;
          step();
          combine_start = 1'b0;
          waited = 0;
          while (!combine_done && (waited < PASS_CYCLES)) begin
            step();
            waited++;
          end
          if (!combine_done) begin
            fail("combine_done never came");
          end
          if (norm_expected.size() != 0) begin
            fail($sformatf("combine pass ended with %0d coefficient words missing", norm_expected.size()));
            norm_expected.delete();
          end
          repeat ($urandom_range(1, 4)) step();
        end
        PRODUCT: begin
          // A new energy delay waits while two pieces are outstanding, as the control does
          if (command[197] && !command[199]) begin
            idle_projection();
            repeat ($urandom_range(0, 2)) step();
            waited = 0;
            while ((started - taken >= 2) && (waited < PASS_CYCLES)) begin
              step();
              waited++;
            end
            started++;
          end
          project_issue = 1'b1;
          coef_data = command[159:0];
          dft_weight_i = command[175:160];
          dft_weight_q = command[191:176];
          coef_shift = command[196:192];
          project_first = command[197];
          project_last = command[198];
          project_reproject = command[199];
          project_layer = command[201:200];
          project_index = command[207:202];
          project_end = command[208];
          project_layer_end = command[209];
          project_group = 1'b0;
          step();
          idle_projection();
        end
        PIECE: begin
          piece_expected.push_back(command);
        end
        WRITE: begin
          write_expected.push_back(command);
        end
        DRAIN: begin
          waited = 0;
          while (((piece_expected.size() != 0) || (write_expected.size() != 0) || dump_valid)
                 && (waited < PASS_CYCLES)) begin
            step();
            waited++;
          end
          repeat (8) step();
          if ((piece_expected.size() != 0) || (write_expected.size() != 0)) begin
            fail($sformatf("%0d pieces and %0d writes missing", piece_expected.size(), write_expected.size()));
            piece_expected.delete();
            write_expected.delete();
          end
        end
        default: begin
          fail($sformatf("unknown command %0d on line %0d", command[1023:1020], n));
        end
      endcase
    end
    repeat (8) step();

    $display("FIGURE coefficient_words %0d", words);
    $display("FIGURE energy_pieces %0d", pieces);
    $display("FIGURE projection_writes %0d", writes);
    if (errors == 0 && words > 0 && pieces > 0 && writes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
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
