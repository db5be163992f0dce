// Reset synchronizer, asserted at once and released after two edges
module csi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode takes the reset pin around the synchronizer. The bypass is built from kit cells
  // so that synthesis cannot fold the pin into a gate that still depends on it when scan_mode
  // is held low, which would leave a functional path from the raw reset to every register.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
