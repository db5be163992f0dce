// The MAC lanes with their operand fan-out and dump collection.
// The combine pass runs here on its own schedule: one slot per unit, in which the
// eight channel words of the next unit are read into the lanes' spare word buffers
// while the lanes multiply the current ones by the weights, layer by layer. The
// projection passes are issued by the control one product a cycle, and the lanes'
// dumps go to the coefficient normalizer (combine), the delay selector (energy) or
// the projection buffer (reprojection).
module csi_mac_array
  import csi_pkg::*;
#(
  localparam int WORDS = SELECTED_MAX / LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Array context
  // Only P, N3, L and R are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  csi_config_t                array_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  csi_weights_t               weights,
  input  csi_port_list_t             ports,
  input  logic                       half,

  // Combine pass
  input  logic                       combine_start,
  output logic                       combine_done,

  // Channel buffer read port
  output logic                       chan_rd_en,
  output logic                       chan_rd_half,
  output logic [10:0]                chan_rd_addr,
  input  logic [127:0]               chan_rd_data,

  // Coefficient words to the normalizer, held four cycles from the strobe
  output logic                       norm_valid,
  output logic [1:0]                 norm_layer,
  output logic [5:0]                 norm_unit,
  output logic [SELECTED_MAX-1:0][69:0] norm_data,

  // Projection issue, in the cycle that the coefficient and DFT weight arrive
  input  logic                       project_issue,
  input  logic                       project_first,
  input  logic                       project_last,
  input  logic                       project_group,
  input  logic                       project_reproject,
  input  logic [1:0]                 project_layer,
  input  logic [5:0]                 project_index,
  input  logic                       project_end,
  input  logic                       project_layer_end,
  input  logic [159:0]               coef_data,
  input  logic [4:0]                 coef_shift,
  input  logic [15:0]                dft_weight_i,
  input  logic [15:0]                dft_weight_q,

  // Energy pieces to the delay selector
  output logic                       dump_valid,
  input  logic                       dump_ready,
  output logic [1:0]                 dump_layer,
  output logic [5:0]                 dump_delay,
  output logic [7:0]                 dump_ports,
  output logic                       dump_end,
  output logic [255:0]               dump_data,
  output logic                       piece_taken,

  // Projection buffer write port
  output logic                       proj_wr_en,
  output logic [5:0]                 proj_wr_addr,
  output logic [255:0]               proj_wr_data,
  output logic                       proj_layer_written
);

  localparam int LANE_LATENCY = 5;

  // Pass shape
  logic [7:0] port_mask;
  logic       two_groups;
  logic [5:0] products_per_unit;
  logic [5:0] slot_length;

  always_comb begin
    for (int k = 0; k < SELECTED_MAX; k++) begin
      port_mask[k] = k < 2 * int'(array_config.selected);
    end
  end

  assign two_groups = (WORDS == 2) && (array_config.selected > 3'd2);
  assign products_per_unit = two_groups ? {array_config.rank, 3'd0} : {1'b0, array_config.rank, 2'd0};

  // A slot lasts at least 10 cycles so that the eight reads of the next unit land in
  // the spare word buffers before the swap.
  assign slot_length = (products_per_unit > 6'd10) ? products_per_unit : 6'd10;

  // Combine slot counters
  // Slot "prologue" only fetches unit 0. Slot u multiplies unit u and fetches unit u + 1.
  logic       combine_active;
  logic       prologue;
  logic [5:0] slot_unit;
  logic [5:0] slot_cycle;
  logic [10:0] next_base;
  logic       slot_end;
  logic       last_slot;
  logic       fetch;

  assign slot_end = slot_cycle == slot_length - 6'd1;
  assign last_slot = !prologue && (slot_unit == array_config.units - 6'd1);
  assign fetch = combine_active && (slot_cycle < 6'd8) && (prologue || !last_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_active <= 1'b0;
      prologue <= 1'b0;
      slot_unit <= '0;
      slot_cycle <= '0;
      next_base <= '0;
    end else if (combine_start) begin
      combine_active <= 1'b1;
      prologue <= 1'b1;
      slot_unit <= '0;
      slot_cycle <= '0;
      next_base <= '0;
    end else if (combine_active) begin
      if (slot_end) begin
        slot_cycle <= '0;
        prologue <= 1'b0;
        next_base <= next_base + 11'(array_config.ports);
        if (!prologue) begin
          slot_unit <= slot_unit + 6'd1;
        end
        if (last_slot) begin
          combine_active <= 1'b0;
        end
      end else begin
        slot_cycle <= slot_cycle + 6'd1;
      end
    end
  end

  // Channel reads
  // Read r of a slot fetches selected port r of the next unit into lane r mod LANES,
  // word r / LANES. Ports past 2L clear their word instead, so those lanes add zeros.
  logic [2:0] fetch_port;
  logic       fetch_real;
  logic       fetch_valid_q;
  logic       fetch_real_q;
  logic [2:0] fetch_port_q;
  logic       load_valid;
  logic       load_clear;
  logic [2:0] load_port;

  assign fetch_port = slot_cycle[2:0];
  assign fetch_real = port_mask[fetch_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_rd_en <= 1'b0;
      chan_rd_half <= 1'b0;
      chan_rd_addr <= '0;
      fetch_valid_q <= 1'b0;
      fetch_real_q <= 1'b0;
      fetch_port_q <= '0;
      load_valid <= 1'b0;
      load_clear <= 1'b0;
      load_port <= '0;
    end else begin
      chan_rd_en <= fetch && fetch_real;
      chan_rd_half <= half;
      chan_rd_addr <= next_base + 11'(ports[fetch_port]);
      fetch_valid_q <= fetch;
      fetch_real_q <= fetch_real;
      fetch_port_q <= fetch_port;
      load_valid <= fetch_valid_q;
      load_clear <= !fetch_real_q;
      load_port <= fetch_port_q;
    end
  end

  // Combine products, one cycle ahead of the lanes
  // Slot cycle i is product (l, g, a) with i = 4 (l G + g) + a, where G is the number
  // of words a lane serves.
  logic       combine_product;
  logic [1:0] combine_antenna;
  logic       combine_group;
  logic [1:0] combine_layer;

  assign combine_product = combine_active && !prologue && (slot_cycle < products_per_unit);
  assign combine_antenna = slot_cycle[1:0];
  assign combine_group = two_groups ? slot_cycle[2] : 1'b0;
  assign combine_layer = two_groups ? slot_cycle[4:3] : slot_cycle[3:2];

  logic        issue;
  logic        issue_project;
  logic        issue_first;
  logic        issue_last;
  logic [1:0]  issue_antenna;
  logic [WORDS-1:0] issue_word;
  logic [31:0] combine_weight;
  logic        word_swap;

  logic        tag_valid;
  logic        tag_reproject;
  logic [1:0]  tag_layer;
  logic [5:0]  tag_index;
  logic        tag_group;
  logic        tag_end;
  logic        tag_final;

  logic        combine_issue;
  logic        combine_first;
  logic        combine_last;
  logic [1:0]  combine_antenna_q;
  logic        combine_group_q;
  logic        combine_tag_valid;
  logic [1:0]  combine_layer_q;
  logic [5:0]  combine_unit_q;
  logic        combine_end_q;
  logic        combine_final_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_issue <= 1'b0;
      combine_first <= 1'b0;
      combine_last <= 1'b0;
      combine_antenna_q <= '0;
      combine_group_q <= 1'b0;
      combine_weight <= '0;
      word_swap <= 1'b0;
      combine_tag_valid <= 1'b0;
      combine_layer_q <= '0;
      combine_unit_q <= '0;
      combine_end_q <= 1'b0;
      combine_final_q <= 1'b0;
    end else begin
      combine_issue <= combine_product;
      combine_first <= combine_antenna == 2'd0;
      combine_last <= combine_antenna == 2'd3;
      combine_antenna_q <= combine_antenna;
      combine_group_q <= combine_group;
      combine_weight <= weights[{combine_layer, combine_antenna}];
      word_swap <= combine_active && slot_end;
      combine_tag_valid <= combine_product && (combine_antenna == 2'd3);
      combine_layer_q <= combine_layer;
      combine_unit_q <= slot_unit;
      combine_end_q <= combine_group == two_groups;
      combine_final_q <= last_slot && (slot_cycle == products_per_unit - 6'd1);
    end
  end

  // Lane controls: the combine and projection passes never overlap
  assign issue = combine_issue | project_issue;
  assign issue_project = project_issue;
  assign issue_first = project_issue ? project_first : combine_first;
  assign issue_last = project_issue ? project_last : combine_last;
  assign issue_antenna = combine_antenna_q;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      issue_word[w] = (project_issue ? project_group : combine_group_q) == w[0];
    end
  end

  assign tag_valid = project_issue ? project_last : combine_tag_valid;
  assign tag_reproject = project_issue & project_reproject;
  assign tag_layer = project_issue ? project_layer : combine_layer_q;
  assign tag_index = project_issue ? project_index : combine_unit_q;
  assign tag_group = project_issue ? project_group : combine_group_q;
  assign tag_end = project_issue ? project_end : combine_end_q;
  assign tag_final = project_issue ? project_layer_end : combine_final_q;

  // Dump tags, delayed to meet the lanes' dumps
  typedef struct packed {
    logic       valid;
    logic       project;
    logic       reproject;
    logic [1:0] layer;
    logic [5:0] index;
    logic       group;
    logic       last_group;
    logic       final_dump;
  } dump_tag_t;

  dump_tag_t tag_pipe [LANE_LATENCY];
  dump_tag_t dump_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LANE_LATENCY; s++) begin
        tag_pipe[s] <= '0;
      end
    end else begin
      tag_pipe[0] <= '{valid: issue & tag_valid, project: project_issue, reproject: tag_reproject,
                       layer: tag_layer, index: tag_index, group: tag_group,
                       last_group: tag_end, final_dump: tag_final};
      for (int s = 1; s < LANE_LATENCY; s++) begin
        tag_pipe[s] <= tag_pipe[s - 1];
      end
    end
  end

  assign dump_tag = tag_pipe[LANE_LATENCY - 1];

  // Lanes
  // Lane k serves selected ports k and k + LANES. The channel read data and the
  // coefficient word reach every lane without a register in between.
  logic [LANES-1:0][34:0] lane_re;
  logic [LANES-1:0][34:0] lane_im;
  logic [LANES-1:0]       lane_strobe;
  logic [31:0] lane_weight;

  assign lane_weight = project_issue ? {dft_weight_q, dft_weight_i} : combine_weight;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic [WORDS-1:0]       word_load;
    logic [WORDS-1:0][19:0] lane_coef;

    for (genvar w = 0; w < WORDS; w++) begin : gen_word
      localparam int PORT = w * LANES + k;
      assign word_load[w] = load_valid && (load_port == PORT[2:0]);
      assign lane_coef[w] = coef_data[20 * PORT +: 20];
    end

    csi_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .word_load     (word_load),
      .word_clear    (load_clear),
      .word_data     (chan_rd_data),
      .word_swap     (word_swap),
      .issue         (issue),
      .issue_project (issue_project),
      .issue_first   (issue_first),
      .issue_last    (issue_last),
      .issue_antenna (issue_antenna),
      .issue_word    (issue_word),
      .issue_shift   (coef_shift),
      .coef          (lane_coef),
      .weight        (lane_weight),
      .dump_re       (lane_re[k]),
      .dump_im       (lane_im[k]),
      .dump_strobe   (lane_strobe[k])
    );
  end

  // Combine words
  // With four lanes and two groups the first group's dumps wait in a holding
  // register until the second group's arrive four cycles later.
  logic combine_dump;

  assign combine_dump = dump_tag.valid && !dump_tag.project;

  if (WORDS == 2) begin : gen_hold
    logic                   hold_clk;
    logic [LANES-1:0][69:0] first_group;

    csi_clock_gate u_hold_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (combine_dump && !dump_tag.group),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (!rst_n) begin
        first_group <= '0;
      end else begin
        for (int k = 0; k < LANES; k++) begin
          first_group[k] <= {lane_im[k], lane_re[k]};
        end
      end
    end

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        norm_data[k] = two_groups ? first_group[k] : {lane_im[k], lane_re[k]};
        norm_data[k + LANES] = two_groups ? {lane_im[k], lane_re[k]} : 70'd0;
      end
    end
  end else begin : gen_direct
    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        norm_data[k] = {lane_im[k], lane_re[k]};
      end
    end
  end

  assign norm_valid = combine_dump && dump_tag.last_group;
  assign norm_layer = dump_tag.layer;
  assign norm_unit = dump_tag.index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_done <= 1'b0;
    end else begin
      combine_done <= norm_valid && dump_tag.final_dump;
    end
  end

  // Projection pieces
  // A piece is 8 slots of {Q, I} of y16. The lanes' dump registers hold an energy
  // piece until the piece register is free, and the control issues no new delay
  // while two pieces are outstanding, so a held dump is never overwritten.
  logic        project_dump;
  logic        piece_free;
  logic        held;
  dump_tag_t   held_tag;
  logic        move;
  dump_tag_t   move_tag;
  logic [255:0] piece;
  logic        piece_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  dump_tag_t   piece_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_pending;
  logic        piece_load;
  logic        piece_clk;

  assign project_dump = dump_tag.valid && dump_tag.project;
  assign piece_taken = piece_valid && dump_ready;
  assign piece_free = !piece_valid || dump_ready;
  assign move = (held || (project_dump && !dump_tag.reproject)) && piece_free;
  assign move_tag = held ? held_tag : dump_tag;
  assign piece_load = move || (project_dump && dump_tag.reproject);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_tag <= '0;
    end else if (project_dump && !dump_tag.reproject && !move) begin
      held <= 1'b1;
      held_tag <= dump_tag;
    end else if (move) begin
      held <= 1'b0;
    end
  end

  csi_clock_gate u_piece_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (piece_load),
    .scan_en   (scan_en),
    .gated_clk (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    if (!rst_n) begin
      piece <= '0;
      piece_tag <= '0;
    end else begin
      // A first group clears the second one's slots, which stay zero with 2L <= 4
      for (int slot = 0; slot < SELECTED_MAX; slot++) begin
        if (WORDS == 1 || (slot >= LANES) == move_tag.group) begin
          piece[32 * slot +: 32] <= {lane_im[slot % LANES][31:16], lane_re[slot % LANES][31:16]};
        end else if (!move_tag.group) begin
          piece[32 * slot +: 32] <= '0;
        end
      end
      piece_tag <= move_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (move) begin
        piece_valid <= 1'b1;
      end else if (dump_ready) begin
        piece_valid <= 1'b0;
      end
      write_pending <= project_dump && dump_tag.reproject && dump_tag.last_group;
    end
  end

  // Energy pieces
  logic [7:0] group_mask;

  assign group_mask = (WORDS == 1) ? 8'hff : (piece_tag.group ? 8'hf0 : 8'h0f);
  assign dump_valid = piece_valid;
  assign dump_layer = piece_tag.layer;
  assign dump_delay = piece_tag.index;
  assign dump_ports = port_mask & group_mask;
  assign dump_end = piece_tag.last_group;
  assign dump_data = piece;

  // Reprojection words
  assign proj_wr_en = write_pending;
  assign proj_wr_addr = {piece_tag.layer, piece_tag.index[3:0]};
  assign proj_wr_data = piece;
  assign proj_layer_written = write_pending && piece_tag.final_dump;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_valid && word_swap)) else $error("channel word loaded in the swap cycle");
      assert (!(held && project_dump)) else $error("energy dump overwrote a held piece");
      assert (!(combine_issue && project_issue)) else $error("combine and projection products in one cycle");
      assert (lane_strobe == {LANES{dump_tag.valid}}) else $error("dump tag and lane dumps apart");
    end
  end

endmodule
