// Unit testbench of csi_quant and csi_report_seq against reports from the reference model
`timescale 1ns / 1ps

module back_tb;
  import csi_pkg::*;

  localparam int LINES_MAX = 200000;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Send context, driven as csi_ctrl does
  logic         send_valid;
  csi_config_t  send_config;
  logic [3:0]   send_offset;
  csi_starts_t  send_starts;
  csi_offsets_t send_offsets;
  logic [3:0]   layer_done;

  logic         rd_en;
  logic [5:0]   rd_addr;
  logic         rd_grant;
  logic [255:0] rd_data;

  logic         field_valid;
  logic         field_ready;
  logic [31:0]  field_data;
  logic [5:0]   field_width;
  logic         field_align;
  logic         field_last;

  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         rpt_first;
  logic         rpt_last;
  logic         sent;

  csi_quant dut_quant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .send_valid   (send_valid),
    .send_config  (send_config),
    .send_starts  (send_starts),
    .send_offsets (send_offsets),
    .layer_done   (layer_done),
    .sent         (sent),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .field_valid  (field_valid),
    .field_ready  (field_ready),
    .field_data   (field_data),
    .field_width  (field_width),
    .field_align  (field_align),
    .field_last   (field_last)
  );

  csi_report_seq dut_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .send_valid   (send_valid),
    .send_config  (send_config),
    .send_offset  (send_offset),
    .field_valid  (field_valid),
    .field_ready  (field_ready),
    .field_data   (field_data),
    .field_width  (field_width),
    .field_align  (field_align),
    .field_last   (field_last),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_first    (rpt_first),
    .rpt_last     (rpt_last),
    .sent         (sent)
  );

  // Run settings
  logic [255:0] lines [LINES_MAX];
  string        case_file;
  int           seed;
  int           refuse_percent;
  int           stall_percent;
  int           gap_most;
  bit           paced;
  bit           cut;

  // Projection buffer: a write of the array refuses the read in its cycle
  logic [255:0] buffer [64];
  logic         array_write;

  always_ff @(posedge clk) begin
    array_write <= $urandom_range(99) < refuse_percent;
  end

  assign rd_grant = rd_en && !array_write;

  // Read data is junk after a cycle without a granted read, as the macro's is
  always_ff @(posedge clk) begin
    if (rd_en && rd_grant) begin
      rd_data <= buffer[rd_addr];
    end else begin
      rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  always_ff @(posedge clk) begin
    rpt_ready <= $urandom_range(99) >= stall_percent;
  end

  // Checks on the interfaces
  longint      cycle;
  int          errors;
  logic        field_held;
  logic [44:0] field_before;
  logic        word_held;
  logic [65:0] word_before;
  logic        sent_due;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && rd_en && rd_grant) begin
      if (!layer_done[rd_addr[5:4]] || (rd_addr[3:0] >= send_config.delays)) begin
        $error("read of word %0d, whose layer is not done or which is past M", rd_addr);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      field_held <= 1'b0;
      word_held <= 1'b0;
      sent_due <= 1'b0;
    end else begin
      if (field_valid && ((field_width == 0) || (field_width > 32) || ((field_data >> field_width) != 0))) begin
        $error("field of width %0d holds %h", field_width, field_data);
        errors++;
      end
      if (field_held && (!field_valid || ({field_data, field_width, field_align, field_last} !== field_before))) begin
        $error("field changed while waiting");
        errors++;
      end
      field_held <= field_valid && !field_ready;
      field_before <= {field_data, field_width, field_align, field_last};
      if (word_held && (!rpt_valid || ({rpt_first, rpt_last, rpt_data} !== word_before))) begin
        $error("report word changed while stalled");
        errors++;
      end
      word_held <= rpt_valid && !rpt_ready;
      word_before <= {rpt_first, rpt_last, rpt_data};
      if (sent !== sent_due) begin
        $error("sent is %b, expected %b", sent, sent_due);
        errors++;
      end
      sent_due <= rpt_valid && rpt_ready && rpt_last;
    end
  end

  // Report words against the expected ones; the sequence number restarts at a reset
  int     expected_at;
  int     expected_words;
  int     received;
  int     report_index;
  int     sequence_number;
  longint last_layer_done_at;
  longint worst_last_layer;

  always @(posedge clk) begin
    if (rst_n && rpt_valid && rpt_ready) begin
      logic [255:0] line;
      logic [63:0]  want;
      if (received >= expected_words) begin
        $error("report %0d: word %0d is one too many", report_index, received);
        errors++;
      end else begin
        line = lines[expected_at + received];
        want = line[63:0];
        if (received == 0) begin
          want[7:0] = 8'(sequence_number);
        end
        if ((rpt_data !== want) || (rpt_first !== line[64]) || (rpt_last !== line[65])) begin
          $error("report %0d word %0d: %b%b %h, expected %b%b %h", report_index, received,
                 rpt_first, rpt_last, rpt_data, line[64], line[65], want);
          errors++;
        end
      end
      received <= received + 1;
      if (rpt_last && (cycle - last_layer_done_at > worst_last_layer)) begin
        worst_last_layer <= cycle - last_layer_done_at;
      end
    end
  end

  task automatic next_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_context(input int at, output int words, output int rank);
    logic [511:0] offsets;
    send_config = lines[at][39:0];
    send_offset = lines[at][43:40];
    words = int'(lines[at][55:48]);
    rank = int'(send_config.rank);
    send_starts = lines[at + 1][23:0];
    offsets = {lines[at + 3], lines[at + 2]};
    send_offsets = offsets[319:0];
  endtask

  initial begin
    int reports;
    int at;
    int words;
    int rank;
    int cut_report;
    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "build/unit/back/cases.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("refuse=%d", refuse_percent)) refuse_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_most)) gap_most = 0;
    paced = $test$plusargs("paced");
    cut = $test$plusargs("cut");
    void'($urandom(seed));
    $readmemh(case_file, lines);
    reports = int'(lines[0][31:0]);

    rst_n = 1'b0;
    send_valid = 1'b0;
    layer_done = '0;
    send_config = '0;
    send_offset = '0;
    send_starts = '0;
    send_offsets = '0;
    errors = 0;
    cycle = 0;
    expected_at = 0;
    expected_words = 0;
    received = 0;
    report_index = 0;
    sequence_number = 0;
    worst_last_layer = 0;
    last_layer_done_at = 0;
    next_cycles(16);
    rst_n = 1'b1;

    at = 1;
    cut_report = cut ? reports / 2 : -1;
    for (int r = 0; r < reports; r++) begin
      load_context(at, words, rank);
      foreach (buffer[a]) begin
        buffer[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      report_index = r;
      expected_at = at + 68;
      expected_words = words;
      received = 0;
      send_valid = 1'b1;

      // Layers finish one by one; paced runs space them as the array does at rank 4
      for (int l = 0; l < rank; l++) begin
        if (paced) begin
          next_cycles(152);
        end else if (gap_most > 0) begin
          next_cycles($urandom_range(gap_most));
        end
        for (int j = 0; j < 16; j++) begin
          buffer[16 * l + j] = lines[at + 4 + 16 * l + j];
        end
        layer_done[l] = 1'b1;
        last_layer_done_at = cycle;
      end

      // A core reset in mid-report cuts it, and the same report follows from its header
      if (r == cut_report) begin
        next_cycles($urandom_range(80, 2));
        rst_n = 1'b0;
        send_valid = 1'b0;
        layer_done = '0;
        next_cycles(16);
        rst_n = 1'b1;
        sequence_number = 0;
        cut_report = -1;
        r--;
        continue;
      end

      do next_cycles(1); while (!sent);
      next_cycles(1);
      send_valid = 1'b0;
      layer_done = '0;
      if (received != words) begin
        $error("report %0d: %0d words, expected %0d", r, received, words);
        errors++;
      end
      sequence_number = (sequence_number + 1) % 256;
      expected_words = 0;
      at = at + 68 + words;
      if (gap_most > 0) begin
        next_cycles($urandom_range(gap_most / 4));
      end
    end
    next_cycles(20);

    if (paced) begin
      $display("FIGURE last_layer_cycles %0d", worst_last_layer);
    end
    if (errors == 0) begin
      $display("BENCH PASS %s, %0d reports", case_file, reports);
    end else begin
      $display("BENCH FAIL %s: %0d errors", case_file, errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
