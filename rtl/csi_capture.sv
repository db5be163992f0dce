// Estimate capture: framing, channel-buffer writes, port power and the capture context.
// Each accepted beat is written to the free channel-buffer half and its power is added to the
// sum of its port pair (ports j and j + P/2), which is all the port selector needs. A report
// is kept only if it started while configured and ended on its P x N3-th beat; otherwise it is
// dropped at est_last. After a kept report we hold est_ready low until the job is handed over.
module csi_capture
  import csi_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Estimate stream
  input  logic           est_valid,
  output logic           est_ready,
  input  logic           est_last,
  input  logic [127:0]   est_data,

  // Active set
  input  csi_config_t    active_config,
  input  csi_weights_t   active_weights,
  input  logic           configured,

  // Channel-buffer write port
  output logic           wr_en,
  output logic           wr_half,
  output logic [10:0]    wr_addr,
  output logic [127:0]   wr_data,

  // Pair sums for the port selector
  output logic           sums_done,
  input  logic [3:0]     score_index,
  output logic [39:0]    pair_sum,

  // Job handoff
  input  logic           job_valid,
  input  logic           job_ready,
  input  logic           array_soon,
  output csi_config_t    job_config,
  output csi_weights_t   job_weights,
  output logic           job_half,

  // Status events
  output logic           frame_error,
  output logic           unconfigured,
  output logic           dropped,

  // Report held, from its first beat until it is handed over or dropped
  output logic           busy
);

  // Framing state
  logic         ready_q;
  logic         in_report;
  logic         waiting;
  logic         overrun;
  logic [10:0]  beat_index;
  logic [3:0]   pair_index;
  logic         second_polarization;
  logic         first_unit;
  logic         half;

  // Capture context
  logic         context_clk;
  csi_config_t  context_config;
  csi_weights_t context_weights;
  logic         context_configured;
  logic [10:0]  context_final;

  // Beat decode
  logic         accept;
  logic         start;
  logic         beat_configured;
  logic         at_final;
  logic         before_final;
  logic         beat_final;
  logic         beat_keep;
  logic         report_good;
  logic         handover;
  logic         waiting_next;
  logic         hold_next;
  logic [3:0]   pair_last;
  logic         pair_wrap;
  logic [10:0]  active_beats;

  assign accept = est_valid & ready_q;
  assign start = accept & ~in_report;
  assign beat_configured = in_report ? context_configured : configured;
  assign at_final = beat_index == context_final;
  assign before_final = beat_index + 11'd1 == context_final;
  assign beat_final = in_report & ~overrun & at_final;
  assign beat_keep = accept & beat_configured & ~(in_report & overrun);
  assign report_good = accept & est_last & beat_final & context_configured;
  assign handover = waiting & job_valid & job_ready;

  assign pair_last = context_config.ports[4:1] - 4'd1;
  assign pair_wrap = ~start & pair_index == pair_last;

  // Ready next cycle unless a kept report awaits handover or its final beat must wait for the array
  assign waiting_next = waiting ? ~handover : report_good;
  assign hold_next = in_report & ~overrun & context_configured & ~array_soon
                   & (accept ? ~est_last & before_final : at_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      waiting <= 1'b0;
    end else begin
      ready_q <= ~waiting_next & ~hold_next;
      waiting <= waiting_next;
    end
  end

  assign est_ready = ready_q;
  assign busy = in_report | waiting;

  // Beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_report <= 1'b0;
      overrun <= 1'b0;
      beat_index <= '0;
      pair_index <= '0;
      second_polarization <= 1'b0;
      first_unit <= 1'b0;
    end else if (accept) begin
      in_report <= ~est_last;
      if (est_last) begin
        overrun <= 1'b0;
        beat_index <= '0;
      end else if (start) begin
        overrun <= 1'b0;
        beat_index <= 11'd1;
      end else if (beat_final) begin
        overrun <= 1'b1;
      end else if (!overrun) begin
        beat_index <= beat_index + 11'd1;
      end
      if (start) begin
        pair_index <= 4'd1;
        second_polarization <= 1'b0;
        first_unit <= 1'b1;
      end else if (pair_wrap) begin
        pair_index <= '0;
        second_polarization <= ~second_polarization;
        first_unit <= first_unit & ~second_polarization;
      end else begin
        pair_index <= pair_index + 4'd1;
      end
    end
  end

  // Half ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (handover) begin
      half <= ~half;
    end
  end

  // Capture context, loaded by the first beat
  // The gate's enable comes from registers only. The context follows the active configuration
  // in every cycle outside a report and its handover, so the first beat's edge loads the same
  // values as a gate enabled by that beat would, and est_valid never reaches the gate's enable
  // in its own cycle.
  assign active_beats = 11'(active_config.ports) * 11'(active_config.units);

  csi_clock_gate u_context_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (~in_report & ~waiting),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      context_config <= '0;
      context_weights <= '0;
      context_configured <= 1'b0;
      context_final <= '0;
    end else begin
      context_config <= active_config;
      context_weights <= active_weights;
      context_configured <= configured;
      context_final <= active_beats - 11'd1;
    end
  end

  assign job_config = context_config;
  assign job_weights = context_weights;
  assign job_half = half;

  // Report events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      unconfigured <= 1'b0;
      dropped <= 1'b0;
    end else begin
      frame_error <= accept & est_last & beat_configured & ~beat_final;
      unconfigured <= accept & est_last & ~beat_configured;
      dropped <= accept & est_last & ~report_good;
    end
  end

  // Stage A: the registered beat, also the write port
  logic         a_valid;
  logic [127:0] a_data;
  logic [10:0]  a_index;
  logic [3:0]   a_pair;
  logic         a_restart;
  logic         a_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_data <= '0;
      a_index <= '0;
      a_pair <= '0;
      a_restart <= 1'b0;
      a_done <= 1'b0;
    end else begin
      a_valid <= beat_keep;
      a_data <= est_data;
      a_index <= start ? 11'd0 : beat_index;
      a_pair <= start ? 4'd0 : pair_index;
      a_restart <= start | first_unit & ~second_polarization;
      a_done <= report_good;
    end
  end

  assign wr_en = a_valid;
  assign wr_half = half;
  assign wr_addr = a_index;
  assign wr_data = a_data;

  // Stage B: each 16-bit part x = 256 hi + lo gives hi^2, hi lo and lo^2, summed over I and Q
  // The bytes are widened to 17 bits before they are multiplied, so every product is exact
  // whatever width a tool gives the expression. Each one lies within -2^15 and 2^16.
  logic [3:0][15:0] b_high;
  logic [3:0][16:0] b_cross;
  logic [3:0][16:0] b_low;
  logic             b_valid;
  logic [3:0]       b_pair;
  logic             b_restart;
  logic             b_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_high <= '0;
      b_cross <= '0;
      b_low <= '0;
      b_valid <= 1'b0;
      b_pair <= '0;
      b_restart <= 1'b0;
      b_done <= 1'b0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        logic signed [16:0] real_high;
        logic signed [16:0] real_low;
        logic signed [16:0] imag_high;
        logic signed [16:0] imag_low;
        logic signed [16:0] real_high_square;
        logic signed [16:0] real_cross;
        logic signed [16:0] real_low_square;
        logic signed [16:0] imag_high_square;
        logic signed [16:0] imag_cross;
        logic signed [16:0] imag_low_square;

        real_high = 17'($signed(a_data[32*a+8 +: 8]));
        real_low = 17'(a_data[32*a +: 8]);
        imag_high = 17'($signed(a_data[32*a+24 +: 8]));
        imag_low = 17'(a_data[32*a+16 +: 8]);

        real_high_square = real_high * real_high;
        real_cross = real_high * real_low;
        real_low_square = real_low * real_low;
        imag_high_square = imag_high * imag_high;
        imag_cross = imag_high * imag_low;
        imag_low_square = imag_low * imag_low;

        // The low sum reaches 130,050 and fills all 17 bits, which b_low reads as unsigned
        b_high[a] <= 16'(real_high_square + imag_high_square);
        b_cross[a] <= real_cross + imag_cross;
        b_low[a] <= real_low_square + imag_low_square;
      end
      b_valid <= a_valid;
      b_pair <= a_pair;
      b_restart <= a_restart;
      b_done <= a_done;
    end
  end

  // Stage C: beat power, and the pair sum it adds to
  logic [39:0]  pair_sums [16];
  logic [3:0]   read_index;
  logic [33:0]  power_total;
  logic [33:0]  c_power;
  logic [39:0]  c_sum;
  logic         c_valid;
  logic [3:0]   c_pair;
  logic         c_restart;
  logic         c_done;

  // The power is below 2^34, so 34-bit wrapping arithmetic gives it exactly
  always_comb begin
    power_total = '0;
    for (int a = 0; a < 4; a++) begin
      power_total = power_total + (34'(b_high[a]) << 16) + (34'($signed(b_cross[a])) << 9) + 34'(b_low[a]);
    end
  end

  // The port selector reads through the same mux once the sums have settled
  assign read_index = b_valid ? b_pair : score_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_power <= '0;
      c_sum <= '0;
      c_valid <= 1'b0;
      c_pair <= '0;
      c_restart <= 1'b0;
      c_done <= 1'b0;
    end else begin
      c_power <= power_total;
      c_sum <= pair_sums[read_index];
      c_valid <= b_valid;
      c_pair <= b_pair;
      c_restart <= b_restart;
      c_done <= b_done;
    end
  end

  assign pair_sum = c_sum;

  // Stage D: accumulate. Beats of one pair come at least two cycles apart (P >= 4), which
  // is all the read in stage C needs to see the previous write.
  logic [39:0] sum_next;

  assign sum_next = c_restart ? 40'(c_power) : c_sum + 40'(c_power);

  for (genvar j = 0; j < 16; j++) begin : gen_pair
    logic        pair_clk;
    logic [39:0] sum_q;

    csi_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (c_valid & c_pair == j),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else begin
        sum_q <= sum_next;
      end
    end

    assign pair_sums[j] = sum_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= c_valid & c_done;
    end
  end

endmodule
