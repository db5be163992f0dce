// Wrapper for the integrated clock gate
module csi_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The clock runs during reset so that every gated register sees it
  logic cell_enable;
  assign cell_enable = enable | ~rst_n;

  // The stronger cell drives an SRAM clock pin and the wire up to it
  if (DRIVE >= 3) begin : gen_strong
    ICGx3_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (cell_enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : gen_plain
    ICGx1_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (cell_enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end

endmodule
