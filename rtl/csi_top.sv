// Bushbaby-CSI report engine
module csi_top
  import csi_pkg::*;
(
  // Estimates from the channel estimator
  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_last,
  input  logic [127:0] est_data,

  // Reports to the UCI encoder
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic         rpt_first,
  output logic         rpt_last,
  output logic [63:0]  rpt_data,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n
);

  // Reset synchronizers
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_rst_cfg_n;

  csi_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  csi_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_n)
  );

  csi_reset_sync u_core_reset_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_cfg_n)
  );

  // Register bridge and register file
  logic         req;
  logic         req_we;
  logic [7:0]   req_addr;
  logic [31:0]  req_wdata;
  logic         req_ack;
  logic [31:0]  req_rdata;
  logic         bridge_ack;

  logic         frame_error;
  logic         unconfigured;
  logic         dropped;
  logic         sent;
  logic         capture_busy;
  logic         job_ready;
  logic         send_valid;

  csi_config_t  active_config;
  csi_weights_t active_weights;
  logic         configured;

  csi_cfg_bridge u_cfg_bridge (
    .clk        (clk_cfg),
    .rst_n      (cfg_rst_n),
    .core_rst_n (core_rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (bridge_ack),
    .cfg_rdata  (cfg_rdata),
    .req        (req),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (req_ack),
    .rdata      (req_rdata)
  );

  csi_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (req_ack),
    .rdata          (req_rdata),
    .frame_error    (frame_error),
    .unconfigured   (unconfigured),
    .dropped        (dropped),
    .sent           (sent),
    .capture_busy   (capture_busy),
    .array_idle     (job_ready),
    .send_valid     (send_valid),
    .active_config  (active_config),
    .active_weights (active_weights),
    .configured     (configured)
  );

  // Capture and port selection
  logic           capture_ready;
  logic           chan_wr_en;
  logic           chan_wr_half;
  logic [10:0]    chan_wr_addr;
  logic [127:0]   chan_wr_data;
  logic           sums_done;
  logic [3:0]     score_index;
  logic [39:0]    pair_sum;

  logic           job_valid;
  csi_config_t    job_config;
  csi_weights_t   job_weights;
  logic           job_half;
  csi_port_list_t job_ports;
  logic [3:0]     job_offset;
  logic           array_soon;

  csi_capture u_capture (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .est_valid      (est_valid),
    .est_ready      (capture_ready),
    .est_last       (est_last),
    .est_data       (est_data),
    .active_config  (active_config),
    .active_weights (active_weights),
    .configured     (configured),
    .wr_en          (chan_wr_en),
    .wr_half        (chan_wr_half),
    .wr_addr        (chan_wr_addr),
    .wr_data        (chan_wr_data),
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
    .clk         (clk_core),
    .rst_n       (core_rst_n),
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

  // Channel buffer
  logic           chan_rd_en;
  logic           chan_rd_half;
  logic [10:0]    chan_rd_addr;
  logic [127:0]   chan_rd_data;

  csi_chan_buf u_chan_buf (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .wr_en   (chan_wr_en),
    .wr_half (chan_wr_half),
    .wr_addr (chan_wr_addr),
    .wr_data (chan_wr_data),
    .rd_en   (chan_rd_en),
    .rd_half (chan_rd_half),
    .rd_addr (chan_rd_addr),
    .rd_data (chan_rd_data)
  );

  // Contexts and pass scheduler
  csi_config_t    array_config;
  csi_weights_t   array_weights;
  csi_port_list_t array_ports;
  logic           array_half;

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
  logic [79:0]    select_offsets;

  csi_ctrl u_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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

  // MAC array
  logic [SELECTED_MAX-1:0][69:0] norm_data;
  logic           norm_valid;
  logic [1:0]     norm_layer;
  logic [5:0]     norm_unit;
  logic [159:0]   coef_data;
  logic [4:0]     coef_shift;
  logic [15:0]    dft_weight_i;
  logic [15:0]    dft_weight_q;
  logic           dump_valid;
  logic           dump_ready;
  logic [1:0]     dump_layer;
  logic [5:0]     dump_delay;
  logic [7:0]     dump_ports;
  logic           dump_end;
  logic [255:0]   dump_data;
  logic           proj_wr_en;
  logic [5:0]     proj_wr_addr;
  logic [255:0]   proj_wr_data;

  csi_mac_array u_mac_array (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .array_config       (array_config),
    .weights            (array_weights),
    .ports              (array_ports),
    .half               (array_half),
    .combine_start      (combine_start),
    .combine_done       (combine_done),
    .chan_rd_en         (chan_rd_en),
    .chan_rd_half       (chan_rd_half),
    .chan_rd_addr       (chan_rd_addr),
    .chan_rd_data       (chan_rd_data),
    .norm_valid         (norm_valid),
    .norm_layer         (norm_layer),
    .norm_unit          (norm_unit),
    .norm_data          (norm_data),
    .project_issue      (project_issue),
    .project_first      (project_first),
    .project_last       (project_last),
    .project_group      (project_group),
    .project_reproject  (project_reproject),
    .project_layer      (project_layer),
    .project_index      (project_index),
    .project_end        (project_end),
    .project_layer_end  (project_layer_end),
    .coef_data          (coef_data),
    .coef_shift         (coef_shift),
    .dft_weight_i       (dft_weight_i),
    .dft_weight_q       (dft_weight_q),
    .dump_valid         (dump_valid),
    .dump_ready         (dump_ready),
    .dump_layer         (dump_layer),
    .dump_delay         (dump_delay),
    .dump_ports         (dump_ports),
    .dump_end           (dump_end),
    .dump_data          (dump_data),
    .piece_taken        (piece_taken),
    .proj_wr_en         (proj_wr_en),
    .proj_wr_addr       (proj_wr_addr),
    .proj_wr_data       (proj_wr_data),
    .proj_layer_written (proj_layer_written)
  );

  csi_dft_weight u_dft_weight (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .units    (array_config.units),
    .request  (dft_request),
    .first    (dft_first),
    .delay    (dft_delay),
    .weight_i (dft_weight_i),
    .weight_q (dft_weight_q)
  );

  csi_coef_buf u_coef_buf (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .set        (coef_set),
    .clear      (coef_clear),
    .norm_valid (norm_valid),
    .norm_layer (norm_layer),
    .norm_unit  (norm_unit),
    .norm_data  (norm_data),
    .busy       (coef_busy),
    .rd_en      (coef_rd_en),
    .rd_layer   (coef_rd_layer),
    .rd_unit    (coef_rd_unit),
    .rd_data    (coef_data),
    .rd_shift   (coef_shift)
  );

  csi_delay_sel u_delay_sel (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .array_config   (array_config),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_layer     (dump_layer),
    .dump_delay     (dump_delay),
    .dump_ports     (dump_ports),
    .dump_end       (dump_end),
    .dump_data      (dump_data),
    .select_done    (select_done),
    .select_layer   (select_layer),
    .select_start   (select_start),
    .select_offsets (select_offsets)
  );

  // Projection buffer, quantizer and sequencer
  logic           proj_rd_en;
  logic [5:0]     proj_rd_addr;
  logic           proj_rd_grant;
  logic [255:0]   proj_rd_data;

  logic           field_valid;
  logic           field_ready;
  logic [31:0]    field_data;
  logic [5:0]     field_width;
  logic           field_align;
  logic           field_last;
  logic           report_valid;

  csi_proj_buf u_proj_buf (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_en    (proj_wr_en),
    .wr_addr  (proj_wr_addr),
    .wr_data  (proj_wr_data),
    .rd_en    (proj_rd_en),
    .rd_addr  (proj_rd_addr),
    .rd_grant (proj_rd_grant),
    .rd_data  (proj_rd_data)
  );

  csi_quant u_quant (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid),
    .send_config  (send_config),
    .send_starts  (send_starts),
    .send_offsets (send_offsets),
    .layer_done   (layer_done),
    .sent         (sent),
    .rd_en        (proj_rd_en),
    .rd_addr      (proj_rd_addr),
    .rd_grant     (proj_rd_grant),
    .rd_data      (proj_rd_data),
    .field_valid  (field_valid),
    .field_ready  (field_ready),
    .field_data   (field_data),
    .field_width  (field_width),
    .field_align  (field_align),
    .field_last   (field_last)
  );

  csi_report_seq u_report_seq (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .send_valid  (send_valid),
    .send_config (send_config),
    .send_offset (send_offset),
    .field_valid (field_valid),
    .field_ready (field_ready),
    .field_data  (field_data),
    .field_width (field_width),
    .field_align (field_align),
    .field_last  (field_last),
    .rpt_valid   (report_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_first   (rpt_first),
    .rpt_last    (rpt_last),
    .sent        (sent)
  );

  // Report port reset gate
  // rpt_valid takes its reset gate from a flop of its own beside the report pins, because the core
  // synchronizer is too far from that edge for the report budget. The flop clears with rst_core_n
  // at once and opens one cycle after the core leaves reset, when no report word can be ready yet.
  // est_ready keeps the synchronizer's output, because a beat held across a reset must be taken in
  // the core's first cycle out of reset, and its budget leaves room for the wire.
  logic rpt_port_open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rpt_port_open <= 1'b0;
    end else begin
      rpt_port_open <= core_rst_n;
    end
  end

  // Handshake outputs are low while their domain is in reset
  assign est_ready = capture_ready & core_rst_n;
  assign rpt_valid = report_valid & rpt_port_open;
  assign cfg_ack = bridge_ack & cfg_rst_n & core_rst_cfg_n;

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
