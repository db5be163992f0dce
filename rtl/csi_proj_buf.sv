// Projection buffer, where the array's write always wins over the quantizer's read
module csi_proj_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,

  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic         rd_grant,
  output logic [255:0] rd_data
);

  assign rd_grant = rd_en & ~wr_en;

  csi_sram_64x256 u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (wr_en | rd_en),
    .write   (wr_en),
    .addr    (wr_en ? wr_addr : rd_addr),
    .wdata   (wr_data),
    .rdata   (rd_data)
  );

endmodule
