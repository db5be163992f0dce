// Unit bench of capture, port selection, channel buffer and registers
`timescale 1ns / 1ps

module front_tb;
  import csi_pkg::*;

  localparam int STIM_MAX = 20000;
  localparam int JOBS_MAX = 256;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_SYNC = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_ALIGNED_WRITE = 8'h07;
  localparam logic [7:0] OP_ALIGNED_READ = 8'h08;
  localparam logic [7:0] OP_BUSY = 8'h09;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Estimate stream
  logic           est_valid = 1'b0;
  logic           est_ready_raw;
  logic           est_ready;
  logic           est_last = 1'b0;
  logic [127:0]   est_data = '0;

  assign est_ready = est_ready_raw & rst_n;

  // Register requests on the core side
  logic           req = 1'b0;
  logic           req_we = 1'b0;
  logic [7:0]     req_addr = '0;
  logic [31:0]    req_wdata = '0;
  logic           ack;
  logic [31:0]    rdata;

  logic           sent = 1'b0;
  csi_config_t    active_config;
  csi_weights_t   active_weights;
  logic           configured;
  logic           frame_error;
  logic           unconfigured;
  logic           dropped;
  logic           capture_busy;

  logic           wr_en;
  logic           wr_half;
  logic [10:0]    wr_addr;
  logic [127:0]   wr_data;
  logic           rd_en = 1'b0;
  logic           rd_half = 1'b0;
  logic [10:0]    rd_addr = '0;
  logic [127:0]   rd_data;

  logic           sums_done;
  logic [3:0]     score_index;
  logic [39:0]    pair_sum;
  logic           job_valid;
  logic           job_ready;
  logic           array_soon;
  csi_config_t    job_config;
  csi_weights_t   job_weights;
  logic           job_half;
  csi_port_list_t job_ports;
  logic [3:0]     job_offset;

  csi_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rdata          (rdata),
    .frame_error    (frame_error),
    .unconfigured   (unconfigured),
    .dropped        (dropped),
    .sent           (sent),
    .capture_busy   (capture_busy),
    .array_idle     (job_ready),
    .send_valid     (1'b0),
    .active_config  (active_config),
    .active_weights (active_weights),
    .configured     (configured)
  );

  csi_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .est_valid      (est_valid),
    .est_ready      (est_ready_raw),
    .est_last       (est_last),
    .est_data       (est_data),
    .active_config  (active_config),
    .active_weights (active_weights),
    .configured     (configured),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .sums_done      (sums_done),
    .score_index    (score_index),
    .pair_sum       (pair_sum),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .array_soon     (array_soon),
    .job_config     (job_config),
    .job_weights    (job_weights),
    .job_half       (job_half),
    .frame_error    (frame_error),
    .unconfigured   (unconfigured),
    .dropped        (dropped),
    .busy           (capture_busy)
  );

  csi_port_sel u_port_sel (
    .clk         (clk),
    .rst_n       (rst_n),
    .sums_done   (sums_done),
    .half_ports  (job_config.ports[5:1]),
    .selected    (job_config.selected),
    .stride      (job_config.stride),
    .score_index (score_index),
    .pair_sum    (pair_sum),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_ports   (job_ports),
    .job_offset  (job_offset)
  );

  csi_chan_buf u_chan_buf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_half (wr_half),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_half (rd_half),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // Vectors
  logic [159:0]  stim [STIM_MAX];
  logic [1239:0] jobs [JOBS_MAX];
  int            stim_count;
  int            job_count;
  int            errors = 0;

  // Beats of the report being sent, and of kept reports waiting for the array
  logic [127:0]  current [$];
  logic [127:0]  kept [$][$];
  int            jobs_taken = 0;
  logic          waiting = 1'b0;

  task automatic fail(string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endtask

  // Array model: takes a job when idle, reads its half back, then stays busy
  typedef enum logic [1:0] {IDLE, READ, BUSY} array_state_t;

  array_state_t  array_state = IDLE;
  int            busy_max = 0;
  int            busy_left = 0;
  int            read_count = 0;
  int            read_beats = 0;
  logic          read_check = 1'b0;
  logic [10:0]   read_index = '0;
  logic [127:0]  read_expect [$];
  logic          array_soon_before = 1'b0;
  int            select_cycles = 0;
  int            select_worst = 0;
  logic          selecting = 1'b0;

  assign job_ready = array_state == IDLE & rst_n;
  assign array_soon = array_state == IDLE | array_state == BUSY & busy_left <= 32;

  always @(posedge clk) begin
    array_soon_before <= array_soon;
    read_check <= rd_en;
    read_index <= rd_addr;
    if (!rst_n) begin
      array_state <= IDLE;
      rd_en <= 1'b0;
    end else begin
      if (read_check && rd_data !== read_expect[read_index]) begin
        fail($sformatf("channel buffer word %0d reads %h, expected %h", read_index, rd_data,
                       read_expect[read_index]));
      end
      case (array_state)
        IDLE: begin
          if (job_valid) begin
            check_job();
            array_state <= READ;
            read_beats <= int'(job_config.ports) * int'(job_config.units);
            read_count <= 0;
            rd_half <= job_half;
          end
        end
        READ: begin
          rd_en <= 1'b1;
          rd_addr <= 11'(read_count);
          read_count <= read_count + 1;
          if (read_count == read_beats - 1) begin
            array_state <= BUSY;
            busy_left <= busy_max == 0 ? 0 : $urandom_range(busy_max);
          end
        end
        default: begin
          rd_en <= 1'b0;
          if (busy_left == 0) begin
            array_state <= IDLE;
          end else begin
            busy_left <= busy_left - 1;
          end
        end
      endcase
    end
  end

  task automatic check_job();
    logic [1239:0] expect_job;
    logic [39:0]   pair;

    if (jobs_taken >= job_count) begin
      fail("a job that the vectors do not expect");
      return;
    end
    expect_job = jobs[jobs_taken];
    if (job_weights !== expect_job[511:0]) begin
      fail($sformatf("job %0d weights differ", jobs_taken));
    end
    if (job_config !== expect_job[551:512]) begin
      fail($sformatf("job %0d config %h, expected %h", jobs_taken, job_config, expect_job[551:512]));
    end
    if (job_ports !== expect_job[595:556]) begin
      fail($sformatf("job %0d ports %h, expected %h", jobs_taken, job_ports, expect_job[595:556]));
    end
    if (job_offset !== expect_job[599:596]) begin
      fail($sformatf("job %0d offset %0d, expected %0d", jobs_taken, job_offset, expect_job[599:596]));
    end
    for (int j = 0; j < 16; j++) begin
      pair = expect_job[600 + 40 * j +: 40];
      if (j < int'(job_config.ports) / 2 && capture_sum(j) !== pair) begin
        fail($sformatf("job %0d pair sum %0d is %0d, expected %0d", jobs_taken, j, capture_sum(j), pair));
      end
    end
    if (kept.size() == 0) begin
      fail("job without kept beats");
    end else begin
      read_expect = kept.pop_front();
    end
    jobs_taken++;
    waiting = 1'b0;
  endtask

  function automatic logic [39:0] capture_sum(int j);
    case (j)
      0: return u_capture.gen_pair[0].sum_q;
      1: return u_capture.gen_pair[1].sum_q;
      2: return u_capture.gen_pair[2].sum_q;
      3: return u_capture.gen_pair[3].sum_q;
      4: return u_capture.gen_pair[4].sum_q;
      5: return u_capture.gen_pair[5].sum_q;
      6: return u_capture.gen_pair[6].sum_q;
      7: return u_capture.gen_pair[7].sum_q;
      8: return u_capture.gen_pair[8].sum_q;
      9: return u_capture.gen_pair[9].sum_q;
      10: return u_capture.gen_pair[10].sum_q;
      11: return u_capture.gen_pair[11].sum_q;
      12: return u_capture.gen_pair[12].sum_q;
      13: return u_capture.gen_pair[13].sum_q;
      14: return u_capture.gen_pair[14].sum_q;
      default: return u_capture.gen_pair[15].sum_q;
    endcase
  endfunction

  // Flow-control and write checks; a handed-over job counts as sent
  int   beat_in_report = 0;
  logic offer_good = 1'b0;
  logic owed = 1'b0;

  always @(posedge clk) begin
    sent <= job_valid & job_ready;
    if (!rst_n || job_valid && job_ready) begin
      owed <= 1'b0;
    end else if (est_valid && est_ready && est_last && offer_good) begin
      owed <= 1'b1;
    end
    if (rst_n && est_valid && est_ready) begin
      if (owed) begin
        fail("a beat accepted before the last report was handed over");
      end
      if (u_capture.in_report && u_capture.context_configured
          && 11'(beat_in_report) == u_capture.context_final && !array_soon_before) begin
        fail("the final beat was accepted while the array was not soon free");
      end
    end
    if (rst_n && wr_en && int'(wr_addr) >= int'(job_config.ports) * int'(job_config.units)) begin
      fail($sformatf("write to word %0d beyond the report", wr_addr));
    end
    if (sums_done) begin
      selecting <= 1'b1;
      select_cycles <= 0;
    end else if (selecting) begin
      select_cycles <= select_cycles + 1;
      if (job_valid) begin
        selecting <= 1'b0;
        if (select_cycles + 1 > select_worst) begin
          select_worst <= select_cycles + 1;
        end
      end
    end
  end

  // Edge numbers, to check that aligned requests meet their beat where intended
  int cycle = 0;
  int execute_edge = 0;
  int accept_edge = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_regs.execute) begin
      execute_edge <= cycle;
    end
  end

  // Stimulus
  task automatic register_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                 output logic [31:0] value);
    req_we = write;
    req_addr = addr;
    req_wdata = data;
    req = 1'b1;
    while (!ack) @(negedge clk);
    value = rdata;
    req = 1'b0;
    while (ack) @(negedge clk);
  endtask

  task automatic offer_beat(input logic [159:0] record);
    if (record[130] && !(est_ready_raw && rst_n)) begin
      fail("beat not accepted in the first cycle after reset");
    end
    est_valid = 1'b1;
    est_last = record[128];
    est_data = record[127:0];
    while (!(est_ready_raw && rst_n)) @(negedge clk);
    // Accepted at the coming edge
    if (u_capture.in_report) begin
      beat_in_report++;
    end else begin
      beat_in_report = 0;
    end
    offer_good = record[129];
    current.push_back(record[127:0]);
    if (record[128]) begin
      if (record[129]) begin
        kept.push_back(current);
        waiting = 1'b1;
      end
      current.delete();
    end
  endtask

  task automatic check_read(input logic [159:0] record, input logic [31:0] value);
    logic [31:0] mask;
    mask = record[63:32];
    if (((value ^ record[31:0]) & mask) != 0) begin
      fail($sformatf("read 0x%02h gives %h, expected %h", record[135:128], value, record[31:0]));
    end
  endtask

  initial begin
    string folder;
    logic [159:0] header [1];
    logic [159:0] record;
    logic [31:0]  value;
    int           index;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/jobs.hex"}, jobs);
    stim_count = int'(stim[0]);
    job_count = int'(jobs[0]);
    for (int i = 0; i < job_count; i++) begin
      jobs[i] = jobs[i + 1];
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    index = 1;
    while (index < stim_count) begin
      record = stim[index];
      index++;
      if (record[159:152] != OP_BEAT) begin
        est_valid = 1'b0;
      end
      case (record[159:152])
        OP_BEAT: begin
          repeat (int'(record[143:136])) begin
            est_valid = 1'b0;
            @(negedge clk);
          end
          offer_beat(record);
          @(negedge clk);
        end
        OP_WRITE: begin
          register_access(1'b1, record[135:128], record[31:0], value);
        end
        OP_READ: begin
          register_access(1'b0, record[135:128], 32'd0, value);
          check_read(record, value);
        end
        OP_IDLE: begin
          repeat (int'(record[31:0])) @(negedge clk);
        end
        OP_SYNC: begin
          while (jobs_taken < int'(record[31:0]) || array_state != IDLE || waiting) @(negedge clk);
        end
        OP_RESET: begin
          rst_n = 1'b0;
          repeat (int'(record[31:0])) @(negedge clk);
          rst_n = 1'b1;
          current.delete();
          kept.delete();
          waiting = 1'b0;
        end
        OP_ALIGNED_WRITE, OP_ALIGNED_READ: begin
          logic [159:0] beat_record;
          int           delta;
          logic         write;

          beat_record = stim[index];
          index++;
          delta = int'($signed(record[151:144]));
          write = record[159:152] == OP_ALIGNED_WRITE;
          // The request executes at the fourth edge after it rises
          fork
            register_access(write, record[135:128], record[31:0], value);
            begin
              repeat (3 - delta) @(negedge clk);
              if (!est_ready) begin
                fail("aligned beat not accepted at its edge");
              end
              accept_edge = cycle;
              offer_beat(beat_record);
              @(negedge clk);
              est_valid = 1'b0;
            end
          join
          if (execute_edge - accept_edge != delta) begin
            fail($sformatf("aligned request executed %0d edges after its beat, not %0d",
                           execute_edge - accept_edge, delta));
          end
          if (!write) begin
            check_read(record, value);
          end
        end
        OP_BUSY: begin
          busy_max = int'(record[31:0]);
        end
        default: begin
          index = stim_count;
        end
      endcase
    end
    est_valid = 1'b0;
    repeat (50) @(negedge clk);
    if (jobs_taken != job_count) begin
      fail($sformatf("%0d jobs taken, %0d expected", jobs_taken, job_count));
    end
    $display("port selection took at most %0d cycles from settled sums to job_valid", select_worst);
    if (errors == 0) begin
      $display("BENCH PASS %s", folder);
    end else begin
      $display("BENCH FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
