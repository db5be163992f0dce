// Wrapper for the 64x256 SRAM, with its clock gated by the access enable
module csi_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // The macro's clock pin draws its energy on every edge, enabled or not, so it sees an edge
  // only in the cycles that read or write it. With no edge the output holds its last read word,
  // and the logic still takes read data only in the cycle after its own read.
  logic macro_clk;

  csi_clock_gate #(.DRIVE(3)) u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
