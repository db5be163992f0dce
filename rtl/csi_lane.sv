// One MAC lane: a complex product a cycle into a single accumulator.
// In combine mode the lane multiplies an antenna slice of its channel word by a
// conjugated combiner weight, and in project mode a coefficient mantissa pair by a
// DFT weight, shifted right by the unit's exponent gap. The four 16 x 16 products
// are split into 16 x 8 halves in the first stage, summed in the second, shifted in
// the third and accumulated in the fourth, so the dump appears five cycles after
// the last product was issued.
module csi_lane
  import csi_pkg::*;
#(
  localparam int WORDS = SELECTED_MAX / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Channel words, one per port that the lane serves
  input  logic [WORDS-1:0]       word_load,
  input  logic                   word_clear,
  input  logic [127:0]           word_data,
  input  logic                   word_swap,

  // Product issue
  input  logic                   issue,
  input  logic                   issue_project,
  input  logic                   issue_first,
  input  logic                   issue_last,
  input  logic [1:0]             issue_antenna,
  input  logic [WORDS-1:0]       issue_word,
  input  logic [4:0]             issue_shift,
  input  logic [WORDS-1:0][19:0] coef,
  input  logic [31:0]            weight,

  // Accumulated result
  output logic [34:0]            dump_re,
  output logic [34:0]            dump_im,
  output logic                   dump_strobe
);

  // Word buffers, clocked only as they load
  logic [WORDS-1:0][127:0] next_word;
  logic [WORDS-1:0][127:0] active_word;
  logic                    active_clk;

  for (genvar w = 0; w < WORDS; w++) begin : gen_word
    logic         next_clk;
    logic [127:0] next_q;

    csi_clock_gate u_next_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (word_load[w]),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (!rst_n) begin
        next_q <= '0;
      end else begin
        next_q <= word_clear ? '0 : word_data;
      end
    end

    assign next_word[w] = next_q;
  end

  csi_clock_gate u_active_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (word_swap),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_word <= '0;
    end else begin
      active_word <= next_word;
    end
  end

  // Operand selection
  logic [127:0] word_selected;
  logic [19:0]  coef_selected;
  logic [31:0]  slice;
  logic [15:0]  x_re;
  logic [15:0]  x_im;

  always_comb begin
    word_selected = '0;
    coef_selected = '0;
    for (int w = 0; w < WORDS; w++) begin
      word_selected = word_selected | (active_word[w] & {128{issue_word[w]}});
      coef_selected = coef_selected | (coef[w] & {20{issue_word[w]}});
    end
  end

  assign slice = word_selected[32 * issue_antenna +: 32];
  assign x_re = issue_project ? {{6{coef_selected[9]}}, coef_selected[9:0]} : slice[15:0];
  assign x_im = issue_project ? {{6{coef_selected[19]}}, coef_selected[19:10]} : slice[31:16];

  // Operand registers
  logic signed [15:0] op_x_re;
  logic signed [15:0] op_x_im;
  logic        [15:0] op_y_re;
  logic        [15:0] op_y_im;
  logic               op_valid;
  logic               op_project;
  logic               op_first;
  logic               op_last;
  logic [4:0]         op_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_x_re <= '0;
      op_x_im <= '0;
      op_y_re <= '0;
      op_y_im <= '0;
    end else if (issue) begin
      op_x_re <= x_re;
      op_x_im <= x_im;
      op_y_re <= weight[15:0];
      op_y_im <= weight[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_project <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_shift <= '0;
    end else begin
      op_valid <= issue;
      op_project <= issue_project;
      op_first <= issue_first;
      op_last <= issue_last;
      op_shift <= issue_project ? issue_shift : 5'd0;
    end
  end

  // Stage 1: 16 x 8 partial products
  // Products: 0 = xr yr, 1 = xi yi, 2 = xr yi, 3 = xi yr. Each is split at bit 8 of
  // y, the upper byte signed and the lower one unsigned.
  logic signed [15:0] mul_x [4];
  logic        [15:0] mul_y [4];

  assign mul_x[0] = op_x_re;
  assign mul_y[0] = op_y_re;
  assign mul_x[1] = op_x_im;
  assign mul_y[1] = op_y_im;
  assign mul_x[2] = op_x_re;
  assign mul_y[2] = op_y_im;
  assign mul_x[3] = op_x_im;
  assign mul_y[3] = op_y_re;

  logic signed [23:0] part_high [4];
  logic signed [24:0] part_low [4];
  logic               s1_valid;
  logic               s1_project;
  logic               s1_first;
  logic               s1_last;
  logic [4:0]         s1_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        part_high[p] <= '0;
        part_low[p] <= '0;
      end
      s1_valid <= 1'b0;
      s1_project <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_shift <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_high[p] <= mul_x[p] * $signed(mul_y[p][15:8]);
        part_low[p] <= mul_x[p] * $signed({1'b0, mul_y[p][7:0]});
      end
      s1_valid <= op_valid;
      s1_project <= op_project;
      s1_first <= op_first;
      s1_last <= op_last;
      s1_shift <= op_shift;
    end
  end

  // Stage 2: real and imaginary sums
  // Combine takes h conj(w): re = p0 + p1, im = p3 - p2. Project takes m D:
  // re = p0 - p1, im = p2 + p3. We negate by inverting both halves and adding two,
  // so each sum stays one four-operand add.
  logic signed [32:0] term_high [4];
  logic signed [32:0] term_low [4];
  logic               negate_re;
  logic               negate_im;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      term_high[p] = {{1{part_high[p][23]}}, part_high[p], 8'd0};
      term_low[p] = {{8{part_low[p][24]}}, part_low[p]};
    end
  end

  assign negate_re = s1_project;
  assign negate_im = ~s1_project;

  assign sum_re = term_high[0] + term_low[0] + (term_high[1] ^ {33{negate_re}}) + (term_low[1] ^ {33{negate_re}}) + {31'd0, negate_re, 1'b0};
  assign sum_im = term_high[3] + term_low[3] + (term_high[2] ^ {33{negate_im}}) + (term_low[2] ^ {33{negate_im}}) + {31'd0, negate_im, 1'b0};

  logic signed [32:0] s2_re;
  logic signed [32:0] s2_im;
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [4:0]         s2_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_re <= '0;
      s2_im <= '0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_shift <= '0;
    end else begin
      s2_re <= sum_re;
      s2_im <= sum_im;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_shift <= s1_shift;
    end
  end

  // Stage 3: exponent alignment
  logic signed [32:0] s3_re;
  logic signed [32:0] s3_im;
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_re <= '0;
      s3_im <= '0;
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s3_re <= s2_re >>> s2_shift;
      s3_im <= s2_im >>> s2_shift;
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_last <= s2_last;
    end
  end

  // Stage 4: accumulate
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;
  logic signed [34:0] acc_next_re;
  logic signed [34:0] acc_next_im;

  assign acc_next_re = (s3_first ? 35'sd0 : acc_re) + 35'(s3_re);
  assign acc_next_im = (s3_first ? 35'sd0 : acc_im) + 35'(s3_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
      dump_re <= '0;
      dump_im <= '0;
      dump_strobe <= 1'b0;
    end else begin
      if (s3_valid) begin
        acc_re <= acc_next_re;
        acc_im <= acc_next_im;
      end
      if (s3_valid && s3_last) begin
        dump_re <= acc_next_re;
        dump_im <= acc_next_im;
      end
      dump_strobe <= s3_valid & s3_last;
    end
  end

endmodule
