// Unit testbench of csi_ctrl: the array and send contexts and the coefficient set against the jobs and selections given
`timescale 1ns / 1ps

module csi_ctrl_tb;
  import csi_pkg::*;

  localparam int JOBS = 40;

  logic clk;
  logic rst_n;

  logic           job_valid;
  logic           job_ready;
  csi_config_t    job_config;
  csi_weights_t   job_weights;
  logic           job_half;
  csi_port_list_t job_ports;
  logic [3:0]     job_offset;
  logic           array_soon;
  csi_config_t    array_config;
  csi_weights_t   array_weights;
  csi_port_list_t array_ports;
  logic           array_half;
  logic           sent;
  logic           send_valid;
  csi_config_t    send_config;
  logic [3:0]     send_offset;
  csi_starts_t    send_starts;
  csi_offsets_t   send_offsets;
  logic [3:0]     layer_done;
  logic           combine_start;
  logic           combine_done;
  logic           coef_set;
  logic           coef_clear;
  logic           coef_busy;
  logic           coef_rd_en;
  logic [1:0]     coef_rd_layer;
  logic [5:0]     coef_rd_unit;
  logic           dft_request;
  logic           dft_first;
  logic [5:0]     dft_delay;
  logic           project_issue;
  logic           project_first;
  logic           project_last;
  logic           project_group;
  logic           project_reproject;
  logic [1:0]     project_layer;
  logic [5:0]     project_index;
  logic           project_end;
  logic           project_layer_end;
  logic           piece_taken;
  logic           proj_layer_written;
  logic           select_done;
  logic [1:0]     select_layer;
  logic [5:0]     select_start;
  logic [DELAYS_MAX-1:0][4:0] select_offsets;

  csi_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_config         (job_config),
    .job_weights        (job_weights),
    .job_half           (job_half),
    .job_ports          (job_ports),
    .job_offset         (job_offset),
    .array_soon         (array_soon),
    .array_config       (array_config),
    .array_weights      (array_weights),
    .array_ports        (array_ports),
    .array_half         (array_half),
    .sent               (sent),
    .send_valid         (send_valid),
    .send_config        (send_config),
    .send_offset        (send_offset),
    .send_starts        (send_starts),
    .send_offsets       (send_offsets),
    .layer_done         (layer_done),
    .combine_start      (combine_start),
    .combine_done       (combine_done),
    .coef_set           (coef_set),
    .coef_clear         (coef_clear),
    .coef_busy          (coef_busy),
    .coef_rd_en         (coef_rd_en),
    .coef_rd_layer      (coef_rd_layer),
    .coef_rd_unit       (coef_rd_unit),
    .dft_request        (dft_request),
    .dft_first          (dft_first),
    .dft_delay          (dft_delay),
    .project_issue      (project_issue),
    .project_first      (project_first),
    .project_last       (project_last),
    .project_group      (project_group),
    .project_reproject  (project_reproject),
    .project_layer      (project_layer),
    .project_index      (project_index),
    .project_end        (project_end),
    .project_layer_end  (project_layer_end),
    .piece_taken        (piece_taken),
    .proj_layer_written (proj_layer_written),
    .select_done        (select_done),
    .select_layer       (select_layer),
    .select_start       (select_start),
    .select_offsets     (select_offsets)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  longint cycle;
  int errors;
  int taken;
  int sent_count;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [79:0] random_offsets();
    return {$urandom(), $urandom(), 16'($urandom())};
  endfunction

  // Job fields change freely while no job is offered, and hold while one is
  task automatic scramble_job();
    job_config = csi_config_t'({$urandom(), 8'($urandom())});
    for (int i = 0; i < 16; i++) begin
      job_weights[i] = $urandom();
    end
    job_ports = csi_port_list_t'({$urandom(), 8'($urandom())});
    job_half = 1'($urandom());
    job_offset = 4'($urandom());
  endtask

  // Only N3, L, R and M steer the passes; the other fields are carried to the send context
  task automatic offer_job();
    scramble_job();
    job_config.units = 6'($urandom_range(1, 3) == 1 ? 38 : $urandom_range(1, 12));
    job_config.rank = 3'($urandom_range(1, 4));
    job_config.selected = 3'($urandom_range(1, 4));
    job_config.delays = 5'(job_config.rank <= 3'd2 ? $urandom_range(1, 16) : $urandom_range(1, 4));
    job_valid = 1'b1;
  endtask

  // Job source
  initial begin
    cycle = 0;
    errors = 0;
    taken = 0;
    rst_n = 1'b0;
    job_valid = 1'b0;
    scramble_job();
    repeat (5) step();
    rst_n = 1'b1;

    for (int j = 0; j < JOBS; j++) begin
      repeat ($urandom_range(0, 30)) begin
        scramble_job();
        step();
      end
      offer_job();
      do begin
        @(posedge clk);
      end while (!job_ready);
      #0.1;
      job_valid = 1'b0;
      taken++;
    end

    while (sent_count < JOBS) begin
      step();
    end
    repeat (10) step();

    $display("FIGURE jobs %0d", sent_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // The units around the control: combine, normalizer, array dumps, delay selector,
  // projection buffer and report sequencer, each answering after a random delay
  longint combine_at;
  longint piece_at [$];
  longint select_at [$];
  logic [1:0] select_layers [$];
  longint written_at [$];
  longint sent_at;
  int written_since_send;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    combine_at = -1;
    sent_at = -1;
    written_since_send = 0;
    sent_count = 0;
    combine_done = 1'b0;
    coef_busy = 1'b0;
    piece_taken = 1'b0;
    proj_layer_written = 1'b0;
    sent = 1'b0;
    select_done = 1'b0;
    select_layer = '0;
    select_start = '0;
    select_offsets = '0;
    forever begin
      @(posedge clk);
      if (rst_n) begin
        if (combine_start) begin
          combine_at = cycle + longint'($urandom_range(2, 40));
        end
        if (project_issue && project_last && !project_reproject) begin
          piece_at.push_back(cycle + longint'($urandom_range(6, 14)));
          if (project_end && (project_index == array_config.units - 6'd1)) begin
            select_at.push_back(cycle + longint'($urandom_range(8, 80)));
            select_layers.push_back(project_layer);
          end
        end
        if (project_issue && project_reproject && project_layer_end && project_last) begin
          written_at.push_back(cycle + longint'($urandom_range(6, 30)));
        end
        if (proj_layer_written) begin
          written_since_send++;
          if (written_since_send == int'(send_config.rank)) begin
            sent_at = cycle + longint'($urandom_range(1, 400));
          end
        end
        if (sent) begin
          sent_count++;
          written_since_send = 0;
        end
      end
      #0.1;
      combine_done = combine_at == cycle;
      coef_busy = $urandom_range(0, 3) == 0;
      piece_taken = (piece_at.size() > 0) && (piece_at[0] <= cycle);
      if (piece_taken) begin
        void'(piece_at.pop_front());
      end
      proj_layer_written = (written_at.size() > 0) && (written_at[0] <= cycle);
      if (proj_layer_written) begin
        void'(written_at.pop_front());
      end
      sent = sent_at == cycle;
      select_done = (select_at.size() > 0) && (select_at[0] <= cycle);
      select_start = 6'($urandom());
      select_offsets = random_offsets();
      if (select_done) begin
        void'(select_at.pop_front());
        select_layer = select_layers.pop_front();
      end else begin
        select_layer = 2'($urandom());
      end
    end
  end

  // Expected contexts, taken at the clock edge from the inputs that the control sees
  csi_config_t    model_config;
  csi_weights_t   model_weights;
  csi_port_list_t model_ports;
  logic           model_half;
  logic [3:0]     model_offset;
  logic           model_set;
  csi_starts_t    model_starts;
  csi_offsets_t   model_offsets;
  csi_config_t    before_config;
  logic [3:0]     before_offset;
  csi_starts_t    before_starts;
  csi_offsets_t   before_offsets;
  csi_config_t    model_send_config;
  logic [3:0]     model_send_offset;
  csi_starts_t    model_send_starts;
  csi_offsets_t   model_send_offsets;
  logic           send_valid_before;

  always @(posedge clk) begin
    before_config = model_config;
    before_offset = model_offset;
    before_starts = model_starts;
    before_offsets = model_offsets;
    if (!rst_n) begin
      model_config = '0;
      model_weights = '0;
      model_ports = '0;
      model_half = 1'b0;
      model_offset = '0;
      model_set = 1'b0;
      model_starts = '0;
      model_offsets = '0;
    end else if (job_valid && job_ready) begin
      model_config = job_config;
      model_weights = job_weights;
      model_ports = job_ports;
      model_half = job_half;
      model_offset = job_offset;
      model_set = ~model_set;
    end else if (select_done) begin
      model_starts[select_layer] = select_start;
      model_offsets[select_layer] = select_offsets;
    end
  end

  task automatic check(input logic same, input string what);
    if (!same) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s differs from the model", cycle, what);
      end
    end
  endtask

  // The send context is the array context of the cycle before send_valid rises
  always @(negedge clk) begin
    if (!rst_n) begin
      model_send_config = '0;
      model_send_offset = '0;
      model_send_starts = '0;
      model_send_offsets = '0;
    end else if (send_valid && !send_valid_before) begin
      model_send_config = before_config;
      model_send_offset = before_offset;
      model_send_starts = before_starts;
      model_send_offsets = before_offsets;
    end
    send_valid_before = send_valid;
    if (cycle > 1) begin
      check(array_config === model_config, "array_config");
      check(array_weights === model_weights, "array_weights");
      check(array_ports === model_ports, "array_ports");
      check(array_half === model_half, "array_half");
      check(coef_set === model_set, "coef_set");
      check(send_config === model_send_config, "send_config");
      check(send_offset === model_send_offset, "send_offset");
      check(send_starts === model_send_starts, "send_starts");
      check(send_offsets === model_send_offsets, "send_offsets");
    end
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
