// clk_cfg side of the register bridge.
// We register cfg_req and hold the request's fields, present the request level to the core,
// and take the core's acknowledge back through a synchronizer, capturing the read data as the
// acknowledge is delivered. Once delivered, the request is no longer presented to the core,
// so a core reset after delivery cannot run it again.
//
// Crossings:
//   request_level -> clk_core      synchronizer (csi_regs u_req_sync)
//   held_we, held_addr, held_wdata qualified by that synchronizer's output in clk_core
//   ack (csi_regs) -> clk_cfg      synchronizer (u_ack_sync)
//   rdata (csi_regs) -> read_data  qualified by u_ack_sync's output
module csi_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // To and from csi_regs in clk_core
  output logic        req,
  output logic        req_we,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic        request_q;
  logic        request_level;
  logic        delivered;
  logic        ack_q;
  logic [31:0] read_data;
  logic        core_ack;
  logic        new_request;
  logic        deliver;

  csi_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (core_ack)
  );

  // Requests count only outside a clk_cfg reset. A registered copy of the reset gates them,
  // because the synchronizer output asserts asynchronously and must reach flops only as a reset.
  logic port_live;
  logic live_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_live <= 1'b0;
    end else begin
      port_live <= 1'b1;
    end
  end

  assign live_req = port_live & cfg_req;
  assign new_request = live_req & ~request_q;

  // An acknowledge seen while the core is in reset may come with cleared read data, so we
  // deliver none until the core is out of reset.
  assign deliver = request_q & ~delivered & core_ack & core_rst_n;

  // Held fields have no reset, so a clk_cfg reset never changes them under the core
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge clk) begin
    if (new_request) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // Request, delivery and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_level <= 1'b0;
      delivered <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_q <= live_req;
      request_level <= live_req & ~delivered & ~deliver;
      delivered <= live_req & (delivered | deliver);
      if (deliver) begin
        ack_q <= 1'b1;
      end else if (!request_q && !core_ack) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (deliver) begin
      read_data <= rdata;
    end
  end

  // The acknowledge stays set through a core reset, so a master that missed it sees it again.
  // ack_q clears only an edge after request_q has seen the request fall, so once a reset has hidden
  // the acknowledge, it shows again only while the request is still up. Otherwise a master that
  // dropped its request at the release would see an acknowledge that answers nothing.
  logic ack_hidden;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_hidden <= 1'b0;
    end else begin
      ack_hidden <= ack_q & (ack_hidden | ~core_rst_n);
    end
  end

  assign cfg_ack = ack_q & core_rst_n & (request_q | ~ack_hidden);
  assign cfg_rdata = read_data;

  assign req = request_level;
  assign req_we = held_we;
  assign req_addr = held_addr;
  assign req_wdata = held_wdata;

endmodule
