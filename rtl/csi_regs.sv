// Register file and the clk_core side of the register bridge.
// The request level from clk_cfg is synchronized, and on its rising edge we copy the held
// address, write flag and data into local registers; the request executes from those in the
// next cycle and raises the acknowledge together with the read data. A commit copies the shadow
// set to the active set only if every field is in range and every shadow register has been
// written since the core reset.
module csi_regs
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register bridge
  input  logic         req,
  input  logic         req_we,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  rdata,

  // Events
  input  logic         frame_error,
  input  logic         unconfigured,
  input  logic         dropped,
  input  logic         sent,

  // Report contexts
  input  logic         capture_busy,
  input  logic         array_idle,
  input  logic         send_valid,

  // Active set
  output csi_config_t  active_config,
  output csi_weights_t active_weights,
  output logic         configured
);

  localparam logic [31:0] ID_VALUE = 32'h4353_4901;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_COUNT = 8'h03;
  localparam logic [7:0] ADDR_SHAPE = 8'h04;
  localparam logic [7:0] ADDR_SELECT = 8'h05;
  localparam logic [7:0] ADDR_ACTIVE_SHAPE = 8'h06;
  localparam logic [7:0] ADDR_ACTIVE_SELECT = 8'h07;

  localparam csi_config_t RESET_CONFIG = '{
    ports:    6'd32,
    units:    6'd38,
    selected: 3'd4,
    stride:   3'd1,
    rank:     3'd4,
    delays:   5'd4,
    window:   6'd8,
    kept:     8'd32
  };

  // Request synchronizer; the held fields are qualified by its rising edge
  logic        request;
  logic        request_seen;
  logic        take;
  logic        execute;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic        ack_level;
  logic [31:0] read_data;

  csi_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request)
  );

  assign take = request & ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      execute <= 1'b0;
      command_we <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      ack_level <= 1'b0;
    end else begin
      request_seen <= request;
      execute <= take;
      if (take) begin
        command_we <= req_we;
        command_addr <= req_addr;
        command_wdata <= req_wdata;
      end
      ack_level <= request & (ack_level | execute);
    end
  end

  assign ack = ack_level;

  // Decode
  logic write;
  logic write_weight;
  logic commit;
  logic commit_ok;

  assign write = execute & command_we;
  assign write_weight = write & command_addr[7:4] == 4'h1;
  assign commit = write & command_addr == ADDR_COMMIT & command_wdata[0];

  // Shadow configuration
  csi_config_t shadow_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_config <= RESET_CONFIG;
    end else if (write) begin
      if (command_addr == ADDR_SHAPE) begin
        shadow_config.ports <= command_wdata[5:0];
        shadow_config.units <= command_wdata[13:8];
        shadow_config.selected <= command_wdata[18:16];
        shadow_config.stride <= command_wdata[22:20];
        shadow_config.rank <= command_wdata[26:24];
      end
      if (command_addr == ADDR_SELECT) begin
        shadow_config.delays <= command_wdata[4:0];
        shadow_config.window <= command_wdata[13:8];
        shadow_config.kept <= command_wdata[23:16];
      end
    end
  end

  // Shadow weights
  logic [31:0] shadow_weights [16];
  logic [15:0] weight_written;

  for (genvar i = 0; i < 16; i++) begin : gen_weight
    logic        weight_clk;
    logic [31:0] weight_q;
    logic        written_q;

    csi_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_weight & command_addr[3:0] == i),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        weight_q <= '0;
        written_q <= 1'b0;
      end else begin
        weight_q <= command_wdata;
        written_q <= 1'b1;
      end
    end

    assign shadow_weights[i] = weight_q;
    assign weight_written[i] = written_q;
  end

  // Written flags of SHAPE and SELECT; the weights keep theirs behind their clock gates
  logic shape_written;
  logic select_written;
  logic complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_written <= 1'b0;
      select_written <= 1'b0;
    end else if (write) begin
      if (command_addr == ADDR_SHAPE) begin
        shape_written <= 1'b1;
      end
      if (command_addr == ADDR_SELECT) begin
        select_written <= 1'b1;
      end
    end
  end

  assign complete = shape_written & select_written & (&weight_written);

  // Range check of the whole shadow set
  logic       legal;
  logic [5:0] ports;
  logic [5:0] units;
  logic [2:0] selected;
  logic [2:0] stride;
  logic [2:0] rank;
  logic [4:0] delays;
  logic [5:0] window;
  logic [7:0] kept;
  logic [9:0] kept_limit;

  assign ports = shadow_config.ports;
  assign units = shadow_config.units;
  assign selected = shadow_config.selected;
  assign stride = shadow_config.stride;
  assign rank = shadow_config.rank;
  assign delays = shadow_config.delays;
  assign window = shadow_config.window;
  assign kept = shadow_config.kept;
  assign kept_limit = 10'(selected) * 10'(delays) * 10'd2;

  always_comb begin
    legal = 1'b1;
    if (ports[0] || ports < 6'd4 || ports > 6'd32) begin
      legal = 1'b0;
    end
    if (units < 6'd1 || units > 6'd38) begin
      legal = 1'b0;
    end
    if (selected < 3'd1 || selected > 3'd4 || 5'(selected) > ports[5:1]) begin
      legal = 1'b0;
    end
    if (stride < 3'd1 || stride > 3'd4 || stride > selected) begin
      legal = 1'b0;
    end
    if (rank < 3'd1 || rank > 3'd4) begin
      legal = 1'b0;
    end
    if (delays < 5'd1 || delays > (rank <= 3'd2 ? 5'd16 : 5'd4)) begin
      legal = 1'b0;
    end
    if (window < 6'(delays) || window > {delays, 1'b0} || window > units) begin
      legal = 1'b0;
    end
    if (kept < 8'd1 || 10'(kept) > kept_limit) begin
      legal = 1'b0;
    end
  end

  // A commit that a core reset caught runs again on the reset state, where no flag is set, so it
  // is refused like an illegal one.
  logic accepted;

  assign accepted = legal & complete;
  assign commit_ok = commit & accepted;

  // Active set, written only by a good commit
  logic active_clk;

  csi_clock_gate u_active_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (commit_ok),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_config <= RESET_CONFIG;
      active_weights <= '0;
    end else begin
      active_config <= shadow_config;
      for (int i = 0; i < 16; i++) begin
        active_weights[i] <= shadow_weights[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (commit_ok) begin
      configured <= 1'b1;
    end
  end

  // Status and counters
  // The event inputs are registered at the edge of their event, so the state after that edge is
  // the registers plus the pending event. Reads and clears start from that sum, and an event still
  // wins over a clear that executes at its own edge.
  logic [2:0]  status;
  logic [2:0]  status_now;
  logic [2:0]  status_clear;
  logic [15:0] sent_count;
  logic [15:0] sent_now;
  logic [15:0] dropped_count;
  logic [15:0] dropped_now;

  assign status_now = status | {unconfigured, frame_error, 1'b0};
  assign sent_now = sent_count + 16'(sent);
  assign dropped_now = dropped_count + 16'(dropped);
  assign status_clear = write && command_addr == ADDR_STATUS ? command_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      sent_count <= '0;
      dropped_count <= '0;
    end else begin
      status <= status_now & ~status_clear | {2'b00, commit & ~accepted};
      sent_count <= sent_now;
      dropped_count <= dropped_now;
    end
  end

  // Busy flag
  // The send context stays valid in the cycle after the edge that accepts its last word, the
  // cycle in which sent is high, so sent masks it from that edge on.
  logic busy;

  assign busy = capture_busy | ~array_idle | send_valid & ~sent;

  // Read data
  logic [31:0] shadow_shape;
  logic [31:0] shadow_select;
  logic [31:0] active_shape;
  logic [31:0] active_select;

  assign shadow_shape = {5'd0, shadow_config.rank, 1'b0, shadow_config.stride, 1'b0, shadow_config.selected,
                         2'd0, shadow_config.units, 2'd0, shadow_config.ports};
  assign shadow_select = {8'd0, shadow_config.kept, 2'd0, shadow_config.window, 3'd0, shadow_config.delays};
  assign active_shape = {5'd0, active_config.rank, 1'b0, active_config.stride, 1'b0, active_config.selected,
                         2'd0, active_config.units, 2'd0, active_config.ports};
  assign active_select = {8'd0, active_config.kept, 2'd0, active_config.window, 3'd0, active_config.delays};

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (command_addr[7:4] == 4'h1) begin
      read_value = shadow_weights[command_addr[3:0]];
    end else begin
      case (command_addr)
        ADDR_ID:            read_value = ID_VALUE;
        ADDR_STATUS:        read_value = {22'd0, busy, configured, 5'd0, status_now};
        ADDR_COUNT:         read_value = {dropped_now, sent_now};
        ADDR_SHAPE:         read_value = shadow_shape;
        ADDR_SELECT:        read_value = shadow_select;
        ADDR_ACTIVE_SHAPE:  read_value = active_shape;
        ADDR_ACTIVE_SELECT: read_value = active_select;
        default:            read_value = '0;
      endcase
    end
  end

  // Loaded only as a request executes, so it holds while the acknowledge is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (execute) begin
      read_data <= read_value;
    end
  end

  assign rdata = read_data;

endmodule
