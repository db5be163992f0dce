// Report sequencer. Once a send context is loaded we send its header word, then pack the
// quantizer's fields into 64-bit words from bit 0 upward and close the report on the field
// marked last. Words leave through a two-entry buffer whose head drives the report ports
// straight from flops, and field_ready depends on our own state alone.
import csi_pkg::*;

module csi_report_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         send_valid,
  input  csi_config_t  send_config,
  input  logic [3:0]   send_offset,

  input  logic         field_valid,
  output logic         field_ready,
  input  logic [31:0]  field_data,
  input  logic [5:0]   field_width,
  input  logic         field_align,
  input  logic         field_last,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_first,
  output logic         rpt_last,
  output logic         sent
);

  typedef enum logic [2:0] {
    FRAME_HEADER,
    FRAME_FIELDS,
    FRAME_TAIL,
    FRAME_CLOSING,
    FRAME_SENT
  } frame_state_t;

  frame_state_t frame_state;
  logic [7:0]   sequence_number;
  logic [63:0]  pack_word;
  logic [5:0]   pack_fill;

  // Output buffer
  logic         head_valid;
  logic [63:0]  head_data;
  logic         head_first;
  logic         head_last;
  logic         spare_valid;
  logic [63:0]  spare_data;
  logic         spare_first;
  logic         spare_last;
  logic         space;

  assign space = !spare_valid;

  assign rpt_valid = head_valid;
  assign rpt_data = head_data;
  assign rpt_first = head_first;
  assign rpt_last = head_last;
  assign sent = frame_state == FRAME_SENT;

  // Field register: the packer works from it, so its shifts start at a flop of our own
  logic         staged_valid;
  logic [31:0]  staged_data;
  logic [5:0]   staged_width;
  logic         staged_align;
  logic         staged_last;

  // Header word
  logic [63:0] header;

  assign header = {12'h000,
                   send_offset,
                   send_config.kept,
                   send_config.window,
                   send_config.delays,
                   send_config.rank,
                   send_config.stride,
                   send_config.selected,
                   send_config.units,
                   send_config.ports,
                   sequence_number};

  // Field placement
  logic        take;
  logic        flush_first;
  logic [6:0]  fill_sum;
  logic        word_full;
  logic [95:0] merged;
  logic        tail_needed;

  assign take = staged_valid && (frame_state == FRAME_FIELDS) && space;
  assign field_ready = !staged_valid || take;
  assign flush_first = staged_align && (pack_fill != '0);
  assign fill_sum = {1'b0, pack_fill} + {1'b0, staged_width};
  assign word_full = fill_sum[6];
  assign merged = {32'h0, pack_word} | ({64'h0, staged_data} << pack_fill);
  assign tail_needed = staged_last && (flush_first || (word_full && (fill_sum[5:0] != '0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_data <= '0;
      staged_width <= '0;
      staged_align <= 1'b0;
      staged_last <= 1'b0;
    end else if (field_ready) begin
      staged_valid <= field_valid;
      if (field_valid) begin
        staged_data <= field_data;
        staged_width <= field_width;
        staged_align <= field_align;
        staged_last <= field_last;
      end
    end
  end

  // Word to push this cycle
  logic        push;
  logic [63:0] push_data;
  logic        push_first;
  logic        push_last;

  always_comb begin
    push = 1'b0;
    push_data = merged[63:0];
    push_first = 1'b0;
    push_last = 1'b0;
    case (frame_state)
      FRAME_HEADER: begin
        push = send_valid && space;
        push_data = header;
        push_first = 1'b1;
      end
      FRAME_FIELDS: begin
        push = take && (flush_first || word_full || staged_last);
        push_data = flush_first ? pack_word : merged[63:0];
        push_last = staged_last && !tail_needed;
      end
      FRAME_TAIL: begin
        push = space;
        push_data = pack_word;
        push_last = 1'b1;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  // Framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_HEADER;
      sequence_number <= '0;
    end else begin
      case (frame_state)
        FRAME_HEADER: begin
          if (push) begin
            frame_state <= FRAME_FIELDS;
          end
        end

        FRAME_FIELDS: begin
          if (take) begin
            if (tail_needed) begin
              frame_state <= FRAME_TAIL;
            end else if (staged_last) begin
              frame_state <= FRAME_CLOSING;
            end
          end
        end

        FRAME_TAIL: begin
          if (push) begin
            frame_state <= FRAME_CLOSING;
          end
        end

        FRAME_CLOSING: begin
          if (rpt_valid && rpt_ready && rpt_last) begin
            frame_state <= FRAME_SENT;
          end
        end

        FRAME_SENT: begin
          sequence_number <= sequence_number + 8'd1;
          frame_state <= FRAME_HEADER;
        end

        default: begin
          frame_state <= FRAME_HEADER;
        end
      endcase
    end
  end

  // Packing, clocked only as a field is taken or the tail word leaves
  logic pack_load;
  logic pack_clk;

  assign pack_load = take || ((frame_state == FRAME_TAIL) && push);

  csi_clock_gate u_pack_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pack_load),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      pack_word <= '0;
      pack_fill <= '0;
    end else if (frame_state == FRAME_TAIL) begin
      pack_word <= '0;
      pack_fill <= '0;
    end else if (flush_first) begin
      pack_word <= 64'(staged_data);
      pack_fill <= staged_width;
    end else if (word_full) begin
      pack_word <= 64'(merged[95:64]);
      pack_fill <= fill_sum[5:0];
    end else if (staged_last) begin
      pack_word <= '0;
      pack_fill <= '0;
    end else begin
      pack_word <= merged[63:0];
      pack_fill <= fill_sum[5:0];
    end
  end

  // Two-entry output buffer. rpt_ready arrives late, so it only steers the head's select and
  // the valid bits. The spare is written on every push behind a full head and marked valid
  // only when the head stays. The head's next word is chosen for both values of rpt_ready
  // first, so that rpt_ready is the last select in front of each head flop.
  logic        spare_load;
  logic        spare_clk;
  logic [65:0] next_if_ready;
  logic [65:0] next_if_waiting;
  logic [65:0] head_next;

  assign spare_load = push && head_valid;
  assign next_if_ready = spare_valid ? {spare_first, spare_last, spare_data}
                                     : {push_first, push_last, push_data};
  assign next_if_waiting = head_valid ? {head_first, head_last, head_data}
                                      : {push_first, push_last, push_data};
  assign head_next = rpt_ready ? next_if_ready : next_if_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      head_first <= 1'b0;
      head_last <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= push || (head_valid && (!rpt_ready || spare_valid));
      {head_first, head_last, head_data} <= head_next;
      spare_valid <= spare_valid ? !rpt_ready : (spare_load && !rpt_ready);
    end
  end

  csi_clock_gate u_spare_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_data <= '0;
      spare_first <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      spare_data <= push_data;
      spare_first <= push_first;
      spare_last <= push_last;
    end
  end

endmodule
