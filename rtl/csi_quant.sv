// Quantizer. For each layer we read the layer's M projection words four times: a coarse pass
// finds the strongest coefficient, the polarization maxima and the threshold's octave, a fine
// pass the threshold within that octave, a bitmap pass the kept set, and a coefficient pass
// takes the coefficients one at a time for the amplitudes and phases of the kept ones. Keys
// are recomputed on every pass by two squaring lanes rather than stored. A second state
// machine hands the layer fields to the report sequencer in order while the passes run.
import csi_pkg::*;

module csi_quant (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           send_valid,
  // P, N3, d and W only reach the header
  /* verilator lint_off UNUSEDSIGNAL */
  input  csi_config_t    send_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  csi_starts_t    send_starts,
  input  csi_offsets_t   send_offsets,
  input  logic [3:0]     layer_done,
  input  logic           sent,

  output logic           rd_en,
  output logic [5:0]     rd_addr,
  input  logic           rd_grant,
  input  logic [255:0]   rd_data,

  output logic           field_valid,
  input  logic           field_ready,
  output logic [31:0]    field_data,
  output logic [5:0]     field_width,
  output logic           field_align,
  output logic           field_last
);

  localparam int LANE_COUNT = 2;
  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    PASS_COARSE,
    PASS_FINE,
    PASS_BITMAP,
    PASS_COEF
  } pass_t;

  typedef enum logic [3:0] {
    RUN_IDLE,
    RUN_COARSE,
    RUN_COARSE_DRAIN,
    RUN_FINE,
    RUN_FINE_DRAIN,
    RUN_SUMMARY,
    RUN_BITMAP,
    RUN_BITMAP_DRAIN,
    RUN_COEF,
    RUN_COEF_DRAIN
  } run_state_t;

  typedef enum logic [3:0] {
    EMIT_IDLE,
    EMIT_START,
    EMIT_OFFSET,
    EMIT_STRONGEST,
    EMIT_KEPT,
    EMIT_REFERENCE,
    EMIT_BITMAP,
    EMIT_COEF,
    EMIT_DONE
  } emit_state_t;

  // Quarter-octave key: 4 e + f + 1 with e the leading one of p and f the two bits below it
  function automatic logic [6:0] power_key(input logic [29:0] power);
    logic [6:0] key;
    logic [31:0] extended;
    key = '0;
    extended = {power, 2'b00};
    for (int position = 0; position < 30; position++) begin
      if (power[position]) begin
        key = 7'(4 * position + 1) + 7'(extended[position +: 2]);
      end
    end
    return key;
  endfunction

  run_state_t  run_state;
  emit_state_t emit_state;
  logic [1:0]  layer;
  logic        layer_start;

  assign layer_start = (emit_state == EMIT_IDLE) && (run_state == RUN_IDLE) && send_valid && layer_done[layer];

  // Configuration of the report, held from the start of each layer
  logic [2:0] selected;
  logic [1:0] last_half;
  logic [2:0] last_port;
  logic [3:0] last_word;
  logic [7:0] kept_limit;
  logic       final_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= 3'd1;
      last_half <= '0;
      last_port <= 3'd1;
      last_word <= '0;
      kept_limit <= 8'd1;
      final_layer <= 1'b0;
    end else if (layer_start) begin
      selected <= send_config.selected;
      last_half <= 2'(send_config.selected - 3'd1);
      last_port <= 3'({send_config.selected, 1'b0} - 4'd1);
      last_word <= 4'(send_config.delays - 5'd1);
      kept_limit <= send_config.kept;
      final_layer <= layer == 2'(send_config.rank - 3'd1);
    end
  end

  // Layer results
  logic [6:0]       strong_key;
  logic [3:0]       strong_word;
  logic [2:0]       strong_port;
  logic [1:0][6:0]  polarization_max;
  logic [15:1][7:0] key_counts;
  logic [3:0]       threshold_high;
  logic [2:0]       threshold_low;
  logic [6:0]       threshold;
  logic [7:0]       coarse_next;
  logic [7:0]       count_above;
  logic [7:0]       tie_allowance;
  logic [7:0]       tie_seen;
  logic [7:0]       kept_total;
  logic [6:0]       coef_total;
  logic [6:0]       strongest_index;
  logic [3:0]       reference_amplitude;
  logic [3:0]       star_sector;
  logic [7:0]       bitmap_partial;
  logic             summary_ready;

  assign threshold = {threshold_high, threshold_low};

  // Read issue
  logic [3:0]  issue_word;
  logic [1:0]  issue_half;
  logic [2:0]  issue_port;
  logic        issue_ref;
  logic        half_last;
  logic        word_last;
  logic        port_last;
  logic        credit_ok;
  logic [3:0]  credit_used;
  logic        read_request;
  logic [3:0]  read_word;
  logic [2:0]  read_port;
  logic        granted;
  logic        credit_take;
  logic        credit_drop;
  logic        fifo_pop;
  logic [6:0]  coef_found;
  logic        coef_complete;
  pass_t       pass_kind;

  assign half_last = issue_half == last_half;
  assign word_last = issue_word == last_word;
  assign port_last = issue_port == last_port;
  assign credit_ok = credit_used != 4'(FIFO_DEPTH);

  // The coefficient pass stops reading once every kept coefficient has come out, so no read
  // follows the report's last field.
  assign coef_complete = coef_found == coef_total;

  always_comb begin
    case (run_state)
      RUN_FINE:   pass_kind = PASS_FINE;
      RUN_BITMAP: pass_kind = PASS_BITMAP;
      RUN_COEF:   pass_kind = PASS_COEF;
      default:    pass_kind = PASS_COARSE;
    endcase
  end

  // A bitmap word takes a queue entry at its last half, and every coefficient one
  always_comb begin
    read_request = 1'b0;
    credit_take = 1'b0;
    case (run_state)
      RUN_COARSE: read_request = 1'b1;
      RUN_FINE:   read_request = 1'b1;
      RUN_BITMAP: begin
        read_request = credit_ok || !half_last;
        credit_take = half_last;
      end
      RUN_COEF: begin
        read_request = (credit_ok || issue_ref) && !coef_complete;
        credit_take = !issue_ref;
      end
      default: read_request = 1'b0;
    endcase
  end

  assign read_word = issue_ref ? strong_word : issue_word;
  assign read_port = issue_ref ? strong_port : issue_port;
  assign rd_en = read_request;
  assign rd_addr = {layer, read_word};
  assign granted = read_request && rd_grant;

  // Pipeline: read, lanes, squares, keys, then the pass's own step
  logic                        pipe_empty;

  logic                        read_valid;
  pass_t                       read_pass;
  logic [1:0]                  read_half;
  logic [3:0]                  read_tag_word;
  logic [2:0]                  read_tag_port;
  logic                        read_ref;

  logic                        lane_valid;
  pass_t                       lane_pass;
  logic [1:0]                  lane_half;
  logic [3:0]                  lane_word;
  logic [2:0]                  lane_port;
  logic                        lane_ref;
  logic [LANE_COUNT-1:0][31:0] lane_value;

  logic                        square_valid;
  pass_t                       square_pass;
  logic [1:0]                  square_half;
  logic [3:0]                  square_word;
  logic [2:0]                  square_port;
  logic                        square_ref;
  logic [LANE_COUNT-1:0][29:0] square_i;
  logic [LANE_COUNT-1:0][29:0] square_q;
  logic [15:0]                 sector_big;
  logic [15:0]                 sector_small;
  logic                        sector_swap;
  logic                        sector_negative_i;
  logic                        sector_negative_q;

  logic                        key_valid;
  pass_t                       key_pass;
  logic [1:0]                  key_half;
  logic [3:0]                  key_word;
  logic [2:0]                  key_port;
  logic                        key_ref;
  logic [LANE_COUNT-1:0][6:0]  key_value;
  logic                        key_near;
  logic                        key_wide;
  logic                        key_swap;
  logic                        key_negative_i;
  logic                        key_negative_q;

  assign pipe_empty = !read_valid && !lane_valid && !square_valid && !key_valid;

  // Read stage: tags wait for the buffer's data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pass <= PASS_COARSE;
      read_half <= '0;
      read_tag_word <= '0;
      read_tag_port <= '0;
      read_ref <= 1'b0;
    end else begin
      read_valid <= granted;
      read_pass <= pass_kind;
      read_half <= issue_half;
      read_tag_word <= read_word;
      read_tag_port <= read_port;
      read_ref <= issue_ref;
    end
  end

  // Lane stage: ports 2h and 2h + 1, or one coefficient in the coefficient pass
  logic [2:0] lane_select;

  assign lane_select = (read_pass == PASS_COEF) ? read_tag_port : {read_half, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_pass <= PASS_COARSE;
      lane_half <= '0;
      lane_word <= '0;
      lane_port <= '0;
      lane_ref <= 1'b0;
      lane_value <= '0;
    end else begin
      lane_valid <= read_valid;
      lane_pass <= read_pass;
      lane_half <= read_half;
      lane_word <= read_tag_word;
      lane_port <= read_tag_port;
      lane_ref <= read_ref;
      if (read_valid) begin
        lane_value[0] <= rd_data[32 * lane_select +: 32];
        lane_value[1] <= rd_data[32 * {read_half, 1'b1} +: 32];
      end
    end
  end

  // Square stage, and the sector operands of lane 0 as big and small magnitudes. The squares
  // fit 30 bits because every projection part is within +-19456.
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        swap_next;

  assign magnitude_i = lane_value[0][15] ? 16'(-lane_value[0][15:0]) : lane_value[0][15:0];
  assign magnitude_q = lane_value[0][31] ? 16'(-lane_value[0][31:16]) : lane_value[0][31:16];
  assign swap_next = magnitude_q > magnitude_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_pass <= PASS_COARSE;
      square_half <= '0;
      square_word <= '0;
      square_port <= '0;
      square_ref <= 1'b0;
      square_i <= '0;
      square_q <= '0;
      sector_big <= '0;
      sector_small <= '0;
      sector_swap <= 1'b0;
      sector_negative_i <= 1'b0;
      sector_negative_q <= 1'b0;
    end else begin
      square_valid <= lane_valid;
      square_pass <= lane_pass;
      square_half <= lane_half;
      square_word <= lane_word;
      square_port <= lane_port;
      square_ref <= lane_ref;
      if (lane_valid) begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          square_i[i] <= 30'($signed(lane_value[i][15:0]) * $signed(lane_value[i][15:0]));
          square_q[i] <= 30'($signed(lane_value[i][31:16]) * $signed(lane_value[i][31:16]));
        end
        sector_big <= swap_next ? magnitude_q : magnitude_i;
        sector_small <= swap_next ? magnitude_i : magnitude_q;
        sector_swap <= swap_next;
        sector_negative_i <= lane_value[0][15];
        sector_negative_q <= lane_value[0][31];
      end
    end
  end

  // Key stage: p = I^2 + Q^2 and its key, and the two sector comparisons of lane 0.
  // 13036 and 43790 are tan(pi/16) and tan(3 pi/16) in units of 2^-16.
  logic below_near;
  logic below_wide;

  assign below_near = {sector_small, 16'h0000} < 32'(sector_big) * 32'd13036;
  assign below_wide = {sector_small, 16'h0000} < 32'(sector_big) * 32'd43790;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_pass <= PASS_COARSE;
      key_half <= '0;
      key_word <= '0;
      key_port <= '0;
      key_ref <= 1'b0;
      key_value <= '0;
      key_near <= 1'b0;
      key_wide <= 1'b0;
      key_swap <= 1'b0;
      key_negative_i <= 1'b0;
      key_negative_q <= 1'b0;
    end else begin
      key_valid <= square_valid;
      key_pass <= square_pass;
      key_half <= square_half;
      key_word <= square_word;
      key_port <= square_port;
      key_ref <= square_ref;
      if (square_valid) begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          key_value[i] <= power_key(square_i[i] + square_q[i]);
        end
        key_near <= below_near;
        key_wide <= below_wide;
        key_swap <= sector_swap;
        key_negative_i <= sector_negative_i;
        key_negative_q <= sector_negative_q;
      end
    end
  end

  // 16-PSK sector of lane 0
  logic [2:0] folded_sector;
  logic [2:0] octant_sector;
  logic [3:0] key_sector;

  assign folded_sector = key_near ? 3'd0 : (key_wide ? 3'd1 : 3'd2);
  assign octant_sector = key_swap ? 3'(3'd4 - folded_sector) : folded_sector;

  always_comb begin
    case ({key_negative_i, key_negative_q})
      2'b00:   key_sector = {1'b0, octant_sector};
      2'b10:   key_sector = 4'(4'd8 - {1'b0, octant_sector});
      2'b11:   key_sector = 4'(4'd8 + {1'b0, octant_sector});
      default: key_sector = 4'(5'd16 - {2'b00, octant_sector});
    endcase
  end

  // Lanes of the item at the key stage; the coefficient pass uses lane 0 alone
  logic [LANE_COUNT-1:0]      key_enable;
  logic [LANE_COUNT-1:0][2:0] key_lane_port;
  logic [LANE_COUNT-1:0]      lane_polarization;
  logic [LANE_COUNT-1:0][6:0] enabled_key;

  always_comb begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      key_enable[i] = (key_pass != PASS_COEF) || (i == 0);
      key_lane_port[i] = (key_pass == PASS_COEF) ? key_port : {key_half, 1'(i)};
      lane_polarization[i] = key_lane_port[i] >= selected;
      enabled_key[i] = key_enable[i] ? key_value[i] : 7'd0;
    end
  end

  // Coarse and fine passes: keys at or above each candidate threshold
  logic [15:1][1:0] count_step;
  logic             count_update;

  always_comb begin
    logic [6:0] candidate;
    for (int c = 1; c < 16; c++) begin
      candidate = (key_pass == PASS_COARSE) ? {4'(c), 3'b000} : {threshold_high, 3'(c)};
      count_step[c] = 2'(key_value[0] >= candidate) + 2'(key_value[1] >= candidate);
    end
  end

  assign count_update = key_valid && ((key_pass == PASS_COARSE) || (key_pass == PASS_FINE));

  // Coarse pass: the stronger lane, lane 0 on a tie, and the polarization maxima
  logic [6:0]      group_key;
  logic            group_lane;
  logic [1:0][6:0] group_polarization_max;

  assign group_lane = key_value[1] > key_value[0];
  assign group_key = group_lane ? key_value[1] : key_value[0];

  always_comb begin
    group_polarization_max = polarization_max;
    for (int i = 0; i < LANE_COUNT; i++) begin
      if (key_value[i] > group_polarization_max[lane_polarization[i]]) begin
        group_polarization_max[lane_polarization[i]] = key_value[i];
      end
    end
  end

  // Bitmap and coefficient passes: keys above T are kept, and ties with T in n order up to
  // the allowance
  logic [LANE_COUNT-1:0] lane_tie;
  logic [LANE_COUNT-1:0] lane_kept;
  logic [7:0]            tie_step;

  always_comb begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      lane_tie[i] = key_enable[i] && (key_value[i] == threshold) && (threshold != '0);
    end
    lane_kept[0] = (enabled_key[0] > threshold) || (lane_tie[0] && (tie_seen < tie_allowance));
    lane_kept[1] = (enabled_key[1] > threshold) ||
                   (lane_tie[1] && ((tie_seen + 8'(lane_tie[0])) < tie_allowance));
    tie_step = 8'(lane_tie[0]) + 8'(lane_tie[1]);
  end

  // Bitmap pass: a word's 2L bits leave as one queue entry at its last half
  logic [7:0] bitmap_next;
  logic       bitmap_step;
  logic       bitmap_push;

  assign bitmap_step = key_valid && (key_pass == PASS_BITMAP);
  assign bitmap_next = ((key_half == '0) ? 8'd0 : bitmap_partial) | (8'(lane_kept) << {key_half, 1'b0});
  assign bitmap_push = bitmap_step && (key_half == last_half);

  // Coefficient pass: amplitude against the maximum of the coefficient's polarization
  logic       coef_step;
  logic       coef_star;
  logic       coef_push;
  logic [6:0] own_max;
  logic [5:0] amplitude_steps;
  logic [2:0] amplitude;
  logic [3:0] phase;

  assign coef_step = key_valid && (key_pass == PASS_COEF) && !key_ref;
  assign coef_star = (key_word == strong_word) && (key_port == strong_port);
  assign coef_push = coef_step && lane_kept[0] && !coef_star;
  assign own_max = polarization_max[lane_polarization[0]];
  assign amplitude_steps = 6'((own_max - key_value[0] + 7'd2) >> 2);
  assign amplitude = (amplitude_steps > 6'd7) ? 3'd7 : amplitude_steps[2:0];
  assign phase = key_sector - star_sector;
  assign credit_drop = coef_step && !coef_push;

  // Threshold search results: the candidates that hold at least K0 keys form a prefix, so the
  // count of passing candidates is the threshold digit.
  logic [15:0] coarse_pass_bits;
  logic [3:0]  threshold_high_next;
  logic [7:0]  coarse_next_next;
  logic [7:0]  fine_pass_bits;
  logic [2:0]  threshold_low_next;
  logic [7:0]  count_above_next;

  always_comb begin
    coarse_pass_bits = 16'b1;
    for (int c = 1; c < 16; c++) begin
      coarse_pass_bits[c] = key_counts[c] >= kept_limit;
    end
    threshold_high_next = '0;
    for (int c = 1; c < 16; c++) begin
      threshold_high_next = threshold_high_next + 4'(coarse_pass_bits[c]);
    end
    coarse_next_next = '0;
    for (int c = 0; c < 15; c++) begin
      if (coarse_pass_bits[c] && !coarse_pass_bits[c + 1]) begin
        coarse_next_next = key_counts[c + 1];
      end
    end
  end

  always_comb begin
    fine_pass_bits = 8'b1;
    for (int c = 1; c < 8; c++) begin
      fine_pass_bits[c] = key_counts[c] >= kept_limit;
    end
    threshold_low_next = '0;
    for (int c = 1; c < 8; c++) begin
      threshold_low_next = threshold_low_next + 3'(fine_pass_bits[c]);
    end
    count_above_next = coarse_next;
    for (int c = 0; c < 7; c++) begin
      if (fine_pass_bits[c] && !fine_pass_bits[c + 1]) begin
        count_above_next = key_counts[c + 1];
      end
    end
  end

  // Summary of the layer
  logic [6:0] other_max;
  logic [6:0] reference_steps;

  assign other_max = polarization_max[strong_port < selected];
  assign reference_steps = 7'(strong_key - other_max + 7'd1) >> 1;

  // Pass sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      issue_word <= '0;
      issue_half <= '0;
      issue_port <= '0;
      issue_ref <= 1'b0;
      threshold_high <= '0;
      threshold_low <= '0;
      coarse_next <= '0;
      count_above <= '0;
      tie_allowance <= '0;
      kept_total <= '0;
      coef_total <= '0;
      strongest_index <= '0;
      reference_amplitude <= '0;
      summary_ready <= 1'b0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (layer_start) begin
            summary_ready <= 1'b0;
            run_state <= RUN_COARSE;
          end
        end

        RUN_COARSE, RUN_FINE, RUN_BITMAP: begin
          if (granted) begin
            issue_half <= issue_half + 2'd1;
            if (half_last) begin
              issue_half <= '0;
              issue_word <= issue_word + 4'd1;
              if (word_last) begin
                issue_word <= '0;
                run_state <= run_state_t'(run_state + 4'd1);
              end
            end
          end
        end

        RUN_COARSE_DRAIN: begin
          if (pipe_empty) begin
            threshold_high <= threshold_high_next;
            coarse_next <= coarse_next_next;
            run_state <= RUN_FINE;
          end
        end

        RUN_FINE_DRAIN: begin
          if (pipe_empty) begin
            threshold_low <= threshold_low_next;
            count_above <= count_above_next;
            run_state <= RUN_SUMMARY;
          end
        end

        RUN_SUMMARY: begin
          tie_allowance <= kept_limit - count_above;
          if (threshold != '0) begin
            kept_total <= kept_limit;
            coef_total <= 7'(kept_limit - 8'd1);
          end else begin
            kept_total <= count_above;
            coef_total <= (count_above == '0) ? 7'd0 : 7'(count_above - 8'd1);
          end
          strongest_index <= 7'({strong_word, 1'b0}) * 7'(selected) + 7'(strong_port);
          if (other_max == '0) begin
            reference_amplitude <= 4'd15;
          end else if (reference_steps > 7'd15) begin
            reference_amplitude <= 4'd15;
          end else begin
            reference_amplitude <= 4'(reference_steps);
          end
          summary_ready <= 1'b1;
          run_state <= RUN_BITMAP;
        end

        RUN_BITMAP_DRAIN: begin
          if (pipe_empty) begin
            issue_ref <= coef_total != '0;
            run_state <= (coef_total == '0) ? RUN_IDLE : RUN_COEF;
          end
        end

        RUN_COEF: begin
          if (coef_complete) begin
            issue_word <= '0;
            issue_port <= '0;
            run_state <= RUN_COEF_DRAIN;
          end
          if (granted) begin
            issue_ref <= 1'b0;
            if (!issue_ref) begin
              issue_port <= issue_port + 3'd1;
              if (port_last) begin
                issue_port <= '0;
                issue_word <= issue_word + 4'd1;
                if (word_last) begin
                  issue_word <= '0;
                  run_state <= RUN_COEF_DRAIN;
                end
              end
            end
          end
        end

        RUN_COEF_DRAIN: begin
          if (pipe_empty) begin
            run_state <= RUN_IDLE;
          end
        end

        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // Key counts, clocked only as they clear or count
  logic count_clear;
  logic count_clk;

  assign count_clear = layer_start || ((run_state == RUN_COARSE_DRAIN) && pipe_empty);

  csi_clock_gate u_count_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (count_clear || count_update),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      key_counts <= '0;
    end else if (count_clear) begin
      key_counts <= '0;
    end else begin
      for (int c = 1; c < 16; c++) begin
        key_counts[c] <= key_counts[c] + 8'(count_step[c]);
      end
    end
  end

  // Pass results, updated as the keys come out of the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strong_key <= '0;
      strong_word <= '0;
      strong_port <= '0;
      polarization_max <= '0;
      tie_seen <= '0;
      bitmap_partial <= '0;
      coef_found <= '0;
      star_sector <= '0;
    end else begin
      if (layer_start) begin
        strong_key <= '0;
        strong_word <= '0;
        strong_port <= '0;
        polarization_max <= '0;
      end else if (key_valid && (key_pass == PASS_COARSE)) begin
        if (group_key > strong_key) begin
          strong_key <= group_key;
          strong_word <= key_word;
          strong_port <= {key_half, group_lane};
        end
        polarization_max <= group_polarization_max;
      end

      if ((run_state == RUN_SUMMARY) || ((run_state == RUN_BITMAP_DRAIN) && pipe_empty)) begin
        tie_seen <= '0;
      end else if (bitmap_step || coef_step) begin
        tie_seen <= tie_seen + tie_step;
      end

      if (bitmap_step) begin
        bitmap_partial <= bitmap_next;
      end

      if (run_state == RUN_BITMAP_DRAIN) begin
        coef_found <= '0;
      end else if (coef_push) begin
        coef_found <= coef_found + 7'd1;
      end

      if (key_valid && (key_pass == PASS_COEF) && key_ref) begin
        star_sector <= key_sector;
      end
    end
  end

  // Queue of bitmap words, then amplitude and phase pairs. Credits taken at issue keep it
  // from overflowing.
  logic [FIFO_DEPTH-1:0][7:0] fifo_entry;
  logic [3:0]                 fifo_write;
  logic [3:0]                 fifo_read;
  logic                       fifo_empty;
  logic                       fifo_push;
  logic [7:0]                 fifo_push_data;

  assign fifo_empty = fifo_write == fifo_read;
  assign fifo_push = bitmap_push || coef_push;
  assign fifo_push_data = bitmap_push ? bitmap_next : {1'b0, phase, amplitude};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_entry <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      credit_used <= '0;
    end else begin
      if (fifo_push) begin
        fifo_entry[fifo_write[2:0]] <= fifo_push_data;
        fifo_write <= fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
      credit_used <= credit_used + 4'(granted && credit_take) - 4'(fifo_pop) - 4'(credit_drop);
    end
  end

  // Field emission
  logic        out_free;
  logic [3:0]  emit_index;
  logic [6:0]  emit_count;
  logic        emit_load;
  logic [31:0] emit_data;
  logic [5:0]  emit_width;
  logic        emit_align;
  logic        emit_last;
  logic        emit_step;
  logic        emit_layer_end;
  logic        index_end;
  logic        coef_end;

  assign out_free = !field_valid || field_ready;
  assign index_end = emit_index == last_word;
  assign coef_end = emit_count == 7'(coef_total - 7'd1);

  always_comb begin
    emit_load = 1'b0;
    emit_data = '0;
    emit_width = '0;
    emit_align = 1'b0;
    emit_last = 1'b0;
    emit_layer_end = 1'b0;
    case (emit_state)
      EMIT_START: begin
        emit_load = 1'b1;
        emit_data = 32'(send_starts[layer]);
        emit_width = 6'd6;
        emit_align = 1'b1;
      end
      EMIT_OFFSET: begin
        emit_load = 1'b1;
        emit_data = 32'(send_offsets[layer][emit_index]);
        emit_width = 6'd5;
      end
      EMIT_STRONGEST: begin
        emit_load = summary_ready;
        emit_data = 32'(strongest_index);
        emit_width = 6'd7;
      end
      EMIT_KEPT: begin
        emit_load = 1'b1;
        emit_data = 32'(kept_total);
        emit_width = 6'd8;
      end
      EMIT_REFERENCE: begin
        emit_load = 1'b1;
        emit_data = 32'(reference_amplitude);
        emit_width = 6'd4;
      end
      EMIT_BITMAP: begin
        emit_load = !fifo_empty;
        emit_data = 32'(fifo_entry[fifo_read[2:0]]);
        emit_width = 6'({selected, 1'b0});
        emit_last = final_layer && index_end && (coef_total == '0);
        emit_layer_end = index_end && (coef_total == '0);
      end
      EMIT_COEF: begin
        emit_load = !fifo_empty;
        emit_data = 32'(fifo_entry[fifo_read[2:0]][6:0]);
        emit_width = 6'd7;
        emit_last = final_layer && coef_end;
        emit_layer_end = coef_end;
      end
      default: begin
        emit_load = 1'b0;
      end
    endcase
  end

  assign emit_step = emit_load && out_free;
  assign fifo_pop = emit_step && ((emit_state == EMIT_BITMAP) || (emit_state == EMIT_COEF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_state <= EMIT_IDLE;
      layer <= '0;
      emit_index <= '0;
      emit_count <= '0;
      field_valid <= 1'b0;
      field_data <= '0;
      field_width <= '0;
      field_align <= 1'b0;
      field_last <= 1'b0;
    end else begin
      if (emit_step) begin
        field_valid <= 1'b1;
        field_data <= emit_data;
        field_width <= emit_width;
        field_align <= emit_align;
        field_last <= emit_last;
      end else if (field_ready) begin
        field_valid <= 1'b0;
      end

      case (emit_state)
        EMIT_IDLE: begin
          emit_index <= '0;
          emit_count <= '0;
          if (layer_start) begin
            emit_state <= EMIT_START;
          end
        end

        EMIT_START: begin
          if (emit_step) begin
            emit_state <= EMIT_OFFSET;
          end
        end

        EMIT_OFFSET: begin
          if (emit_step) begin
            emit_index <= emit_index + 4'd1;
            if (index_end) begin
              emit_index <= '0;
              emit_state <= EMIT_STRONGEST;
            end
          end
        end

        EMIT_STRONGEST: begin
          if (emit_step) begin
            emit_state <= EMIT_KEPT;
          end
        end

        EMIT_KEPT: begin
          if (emit_step) begin
            emit_state <= EMIT_REFERENCE;
          end
        end

        EMIT_REFERENCE: begin
          if (emit_step) begin
            emit_state <= EMIT_BITMAP;
          end
        end

        EMIT_BITMAP: begin
          if (emit_step) begin
            emit_index <= emit_index + 4'd1;
            if (index_end) begin
              emit_state <= EMIT_COEF;
            end
          end
        end

        EMIT_COEF: begin
          if (emit_step) begin
            emit_count <= emit_count + 7'd1;
          end
        end

        EMIT_DONE: begin
          if (sent) begin
            layer <= '0;
            emit_state <= EMIT_IDLE;
          end
        end

        default: begin
          emit_state <= EMIT_IDLE;
        end
      endcase

      if (emit_step && emit_layer_end) begin
        if (final_layer) begin
          emit_state <= EMIT_DONE;
        end else begin
          layer <= layer + 2'd1;
          emit_state <= EMIT_IDLE;
        end
      end
    end
  end

  // A projection part past +-19456 would overflow the squares
  always_ff @(posedge clk) begin
    if (rst_n && lane_valid) begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        if ((i == 0) || (lane_pass != PASS_COEF)) begin
          assert (($signed(lane_value[i][15:0]) >= -16'sd19456) && ($signed(lane_value[i][15:0]) <= 16'sd19456) &&
                  ($signed(lane_value[i][31:16]) >= -16'sd19456) && ($signed(lane_value[i][31:16]) <= 16'sd19456))
            else $error("projection part out of range at word %0d", lane_word);
        end
      end
    end
  end

endmodule
