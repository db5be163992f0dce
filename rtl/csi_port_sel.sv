// Port selection: the port-window offset with the most power, and the selected-port list.
// Once capture reports that the pair sums have settled, we read them in order j = 0, 1, ...
// and wrap around L - 1 more, so a sliding sum of the last L gives the score of every window
// start s. Starts that are multiples of d are the offsets m = s / d, and the first of equal
// scores is kept. The job is then offered with its ports until the array takes it.
module csi_port_sel
  import csi_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Pair sums from capture
  input  logic           sums_done,
  input  logic [4:0]     half_ports,
  input  logic [2:0]     selected,
  input  logic [2:0]     stride,
  output logic [3:0]     score_index,
  input  logic [39:0]    pair_sum,

  // Job handoff
  output logic           job_valid,
  input  logic           job_ready,
  output csi_port_list_t job_ports,
  output logic [3:0]     job_offset
);

  // Read sequence
  logic       busy;
  logic [4:0] step;
  logic [3:0] read_pair;
  logic [1:0] phase;
  logic [3:0] offset;
  logic [3:0] start;
  logic       window_open;
  logic       last_step;
  logic       candidate;

  assign window_open = step >= 5'(selected) - 5'd1;
  assign last_step = step == half_ports + 5'(selected) - 5'd2;
  assign candidate = window_open & phase == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      read_pair <= '0;
      phase <= '0;
      offset <= '0;
      start <= '0;
    end else if (sums_done) begin
      busy <= 1'b1;
      step <= '0;
      read_pair <= '0;
      phase <= '0;
      offset <= '0;
      start <= '0;
    end else if (busy) begin
      busy <= ~last_step;
      step <= step + 5'd1;
      read_pair <= read_pair == 4'(half_ports - 5'd1) ? 4'd0 : read_pair + 4'd1;
      if (window_open) begin
        phase <= phase == 2'(stride - 3'd1) ? 2'd0 : phase + 2'd1;
        start <= start + 4'd1;
      end
      if (candidate) begin
        offset <= offset + 4'd1;
      end
    end
  end

  assign score_index = read_pair;

  // Flags of each read, delayed to meet its window sum
  logic [1:0]      flag_valid;
  logic [1:0]      flag_candidate;
  logic [1:0]      flag_last;
  logic [1:0][3:0] flag_offset;
  logic [1:0][3:0] flag_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= '0;
      flag_candidate <= '0;
      flag_last <= '0;
      flag_offset <= '0;
      flag_start <= '0;
    end else begin
      flag_valid <= {flag_valid[0], busy};
      flag_candidate <= {flag_candidate[0], busy & candidate};
      flag_last <= {flag_last[0], busy & last_step};
      flag_offset <= {flag_offset[0], offset};
      flag_start <= {flag_start[0], start};
    end
  end

  // Window sum of the last L pair sums: add the newest and drop the one read L before.
  // Both start from zero, so the first windows see only what has been read.
  logic [3:0][39:0] taps;
  logic [1:0]       leaving_tap;
  logic [39:0]      leaving;
  logic [41:0]      score;

  // L is 1 to 4 in every committed set, so two bits of L - 1 cover every tap
  assign leaving_tap = 2'(selected - 3'd1);
  assign leaving = taps[leaving_tap];

  always_ff @(posedge clk) begin
    if (!rst_n || !flag_valid[0]) begin
      taps <= '0;
      score <= '0;
    end else begin
      taps <= {taps[2:0], pair_sum};
      score <= score + 42'(pair_sum) - 42'(leaving);
    end
  end

  // Best offset; only a strictly higher score replaces it, so ties keep the lowest m
  logic [41:0] best_score;
  logic [3:0]  best_offset;
  logic [3:0]  best_start;

  always_ff @(posedge clk) begin
    if (!rst_n || sums_done) begin
      best_score <= '0;
      best_offset <= '0;
      best_start <= '0;
    end else if (flag_valid[1] && flag_candidate[1] && score > best_score) begin
      best_score <= score;
      best_offset <= flag_offset[1];
      best_start <= flag_start[1];
    end
  end

  // Selected ports: sel[k] = (m d + k) mod H, then H + (m d + k - L) mod H
  logic           build;
  csi_port_list_t ports;

  always_comb begin
    for (int k = 0; k < SELECTED_MAX; k++) begin
      logic       second;
      logic [2:0] member;
      logic [4:0] position;

      second = 3'(k) >= selected;
      member = second ? 3'(k) - selected : 3'(k);
      position = 5'(best_start) + 5'(member);
      if (position >= half_ports) begin
        position = position - half_ports;
      end
      if (second) begin
        position = position + half_ports;
      end
      ports[k] = 4'(k) < {selected, 1'b0} ? position : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build <= 1'b0;
      job_valid <= 1'b0;
      job_ports <= '0;
      job_offset <= '0;
    end else begin
      build <= flag_valid[1] & flag_last[1];
      if (build) begin
        job_valid <= 1'b1;
        job_ports <= ports;
        job_offset <= best_offset;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

endmodule
