// Report contexts and the pass scheduler of the MAC array.
// A job from the front loads the array context and runs the combine pass, then one
// energy sweep over the units for every layer, delay and lane group, then, once all
// delay selections are in and the projection buffer is free, one reprojection sweep
// for every chosen delay. Each sweep requests DFT weights first and reads the
// coefficient buffer so that both arrive at the lanes in the same cycle.
module csi_ctrl
  import csi_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Job handoff
  input  logic           job_valid,
  output logic           job_ready,
  input  csi_config_t    job_config,
  input  csi_weights_t   job_weights,
  input  logic           job_half,
  input  csi_port_list_t job_ports,
  input  logic [3:0]     job_offset,
  output logic           array_soon,

  // Array context
  output csi_config_t    array_config,
  output csi_weights_t   array_weights,
  output csi_port_list_t array_ports,
  output logic           array_half,

  // Send context
  input  logic           sent,
  output logic           send_valid,
  output csi_config_t    send_config,
  output logic [3:0]     send_offset,
  output csi_starts_t    send_starts,
  output csi_offsets_t   send_offsets,
  output logic [3:0]     layer_done,

  // Combine pass
  output logic           combine_start,
  input  logic           combine_done,

  // Coefficient buffer
  output logic           coef_set,
  output logic           coef_clear,
  input  logic           coef_busy,
  output logic           coef_rd_en,
  output logic [1:0]     coef_rd_layer,
  output logic [5:0]     coef_rd_unit,

  // DFT weights
  output logic           dft_request,
  output logic           dft_first,
  output logic [5:0]     dft_delay,

  // Projection issue
  output logic           project_issue,
  output logic           project_first,
  output logic           project_last,
  output logic           project_group,
  output logic           project_reproject,
  output logic [1:0]     project_layer,
  output logic [5:0]     project_index,
  output logic           project_end,
  output logic           project_layer_end,
  input  logic           piece_taken,
  input  logic           proj_layer_written,

  // Delay selection
  input  logic           select_done,
  input  logic [1:0]     select_layer,
  input  logic [5:0]     select_start,
  input  logic [DELAYS_MAX-1:0][4:0] select_offsets
);

  localparam int WORDS = SELECTED_MAX / LANES;
  localparam int DFT_LATENCY = 3;

  // The last reprojection sweep raises array_soon when this many units remain. The
  // pipeline drains in about 11 cycles more, so a job follows within 32 cycles.
  localparam logic [5:0] SOON_UNITS = 6'd20;

  typedef enum logic [2:0] {
    IDLE,
    COMBINE,
    COMBINE_DRAIN,
    ENERGY,
    SELECT_WAIT,
    REPROJECT,
    REPROJECT_DRAIN
  } state_t;

  state_t state;

  // Array context
  logic [3:0]           array_offset;
  csi_starts_t          array_starts;
  csi_offsets_t         array_offsets;
  logic [LAYERS_MAX-1:0] selected;
  logic                 array_clk;

  logic job_take;
  assign job_take = job_valid && job_ready;
  assign job_ready = state == IDLE;

  csi_clock_gate u_array_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (job_take),
    .scan_en   (scan_en),
    .gated_clk (array_clk)
  );

  always_ff @(posedge array_clk) begin
    if (!rst_n) begin
      array_config <= '0;
      array_weights <= '0;
      array_ports <= '0;
      array_half <= 1'b0;
      array_offset <= '0;
      coef_set <= 1'b0;
    end else begin
      array_config <= job_config;
      array_weights <= job_weights;
      array_ports <= job_ports;
      array_half <= job_half;
      array_offset <= job_offset;
      coef_set <= ~coef_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else if (job_take) begin
      selected <= '0;
    end else if (select_done) begin
      selected[select_layer] <= 1'b1;
    end
  end

  // Window start and offsets of each layer, one clock gate a layer
  for (genvar l = 0; l < LAYERS_MAX; l++) begin : gen_layer
    logic                       layer_clk;
    logic [5:0]                 start_q;
    logic [DELAYS_MAX-1:0][4:0] offsets_q;

    csi_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (select_done && !job_take && (select_layer == 2'(l))),
      .scan_en   (scan_en),
      .gated_clk (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      if (!rst_n) begin
        start_q <= '0;
        offsets_q <= '0;
      end else begin
        start_q <= select_start;
        offsets_q <= select_offsets;
      end
    end

    assign array_starts[l] = start_q;
    assign array_offsets[l] = offsets_q;
  end

  // Pass shape
  logic       two_groups;
  logic [3:0] layer_mask;
  logic       all_selected;

  assign two_groups = (WORDS == 2) && (array_config.selected > 3'd2);

  always_comb begin
    for (int l = 0; l < LAYERS_MAX; l++) begin
      layer_mask[l] = l < int'(array_config.rank);
    end
  end

  assign all_selected = (selected & layer_mask) == layer_mask;

  // Sweep counters
  logic       sweeping;
  logic       reproject;
  logic [5:0] unit;
  logic       group;
  logic [5:0] index;
  logic [1:0] layer;
  logic       unit_last;
  logic       group_last;
  logic       index_last;
  logic       layer_last;
  logic       sweep_last;
  logic [1:0] pending;
  logic       pending_ok;
  logic       request;

  assign sweeping = (state == ENERGY) || (state == REPROJECT);
  assign reproject = state == REPROJECT;
  assign unit_last = unit == array_config.units - 6'd1;
  assign group_last = group == two_groups;
  assign index_last = reproject ? (index == 6'(array_config.delays) - 6'd1) : (index == array_config.units - 6'd1);
  assign layer_last = {1'b0, layer} == array_config.rank - 3'd1;
  assign sweep_last = group_last && index_last && layer_last;

  // Energy pieces wait for the delay selector, and the array holds two at most
  assign pending_ok = (pending < 2'd2) || piece_taken;
  assign request = sweeping && (reproject || (unit != 6'd0) || pending_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit <= '0;
      group <= 1'b0;
      index <= '0;
      layer <= '0;
    end else if (!sweeping) begin
      unit <= '0;
      group <= 1'b0;
      index <= '0;
      layer <= '0;
    end else if (request) begin
      if (!unit_last) begin
        unit <= unit + 6'd1;
      end else begin
        unit <= '0;
        if (!group_last) begin
          group <= 1'b1;
        end else begin
          group <= 1'b0;
          if (!index_last) begin
            index <= index + 6'd1;
          end else begin
            index <= '0;
            layer <= layer + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(request && !reproject && (unit == 6'd0)) - 2'(piece_taken);
    end
  end

  // Delay of a reprojection sweep: (s[l] + o[l][j]) mod N3
  logic [6:0] delay_sum;
  logic [5:0] delay;

  assign delay_sum = 7'(array_starts[layer]) + 7'(array_offsets[layer][index[3:0]]);
  assign delay = (delay_sum >= 7'(array_config.units)) ? 6'(delay_sum - 7'(array_config.units)) : delay_sum[5:0];

  // Request pipeline
  // Stage 0 requests the DFT weight, stage DFT_LATENCY - 1 reads the coefficient
  // buffer, and stage DFT_LATENCY issues the products.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       reproject;
    logic [1:0] layer;
    logic [5:0] unit;
    logic [5:0] delay;
    logic       group;
    logic [5:0] index;
    logic       last_group;
    logic       layer_end;
  } request_t;

  request_t stage [DFT_LATENCY + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= DFT_LATENCY; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[0] <= '{valid: request, first: unit == 6'd0, last: unit_last, reproject: reproject,
                    layer: layer, unit: unit, delay: reproject ? delay : index, group: group,
                    index: index, last_group: group_last,
                    layer_end: reproject && group_last && index_last};
      for (int s = 1; s <= DFT_LATENCY; s++) begin
        stage[s] <= stage[s - 1];
      end
    end
  end

  assign dft_request = stage[0].valid;
  assign dft_first = stage[0].first;
  assign dft_delay = stage[0].delay;

  assign coef_rd_en = stage[DFT_LATENCY - 1].valid;
  assign coef_rd_layer = stage[DFT_LATENCY - 1].layer;
  assign coef_rd_unit = stage[DFT_LATENCY - 1].unit;

  assign project_issue = stage[DFT_LATENCY].valid;
  assign project_first = stage[DFT_LATENCY].first;
  assign project_last = stage[DFT_LATENCY].last;
  assign project_group = stage[DFT_LATENCY].group;
  assign project_reproject = stage[DFT_LATENCY].reproject;
  assign project_layer = stage[DFT_LATENCY].layer;
  assign project_index = stage[DFT_LATENCY].index;
  assign project_end = stage[DFT_LATENCY].last_group;
  assign project_layer_end = stage[DFT_LATENCY].layer_end;

  // Pass sequence
  logic [1:0] layers_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      combine_start <= 1'b0;
      coef_clear <= 1'b0;
    end else begin
      combine_start <= 1'b0;
      coef_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (job_take) begin
            state <= COMBINE;
            combine_start <= 1'b1;
            coef_clear <= 1'b1;
          end
        end
        COMBINE: begin
          if (combine_done) begin
            state <= COMBINE_DRAIN;
          end
        end
        COMBINE_DRAIN: begin
          if (!coef_busy) begin
            state <= ENERGY;
          end
        end
        ENERGY: begin
          if (request && unit_last && sweep_last) begin
            state <= SELECT_WAIT;
          end
        end
        SELECT_WAIT: begin
          if (all_selected && !send_valid) begin
            state <= REPROJECT;
          end
        end
        REPROJECT: begin
          if (request && unit_last && sweep_last) begin
            state <= REPROJECT_DRAIN;
          end
        end
        REPROJECT_DRAIN: begin
          if (proj_layer_written && ({1'b0, layers_written} == array_config.rank - 3'd1)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Send context
  // The send context is loaded when the reprojection starts, which waits for the
  // previous report's last word, so a stalled encoder never sees its context change.
  logic reproject_start;
  logic send_clk;

  assign reproject_start = (state == SELECT_WAIT) && all_selected && !send_valid;

  csi_clock_gate u_send_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (reproject_start),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (!rst_n) begin
      send_config <= '0;
      send_offset <= '0;
      send_starts <= '0;
      send_offsets <= '0;
    end else begin
      send_config <= array_config;
      send_offset <= array_offset;
      send_starts <= array_starts;
      send_offsets <= array_offsets;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else if (reproject_start) begin
      send_valid <= 1'b1;
    end else if (sent) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_done <= '0;
      layers_written <= '0;
    end else if (reproject_start) begin
      layers_written <= '0;
    end else if (sent) begin
      layer_done <= '0;
    end else if (proj_layer_written) begin
      layer_done[layers_written] <= 1'b1;
      layers_written <= layers_written + 2'd1;
    end
  end

  // Job lookahead
  logic last_sweep_tail;

  assign last_sweep_tail = reproject && sweep_last && ((array_config.units - unit) <= SOON_UNITS);
  assign array_soon = (state == IDLE) || (state == REPROJECT_DRAIN) || last_sweep_tail;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reproject_start && sent)) else $error("reprojection started in the cycle of sent");
      assert (!(select_done && state == IDLE)) else $error("delay selection without a report in the array");
    end
  end

endmodule
