// DFT weight generator: D(u, t) = exp(-j 2 pi u t / N3) for the MAC array.
// We keep the phase index phi = (u t) mod N3 in an accumulator that adds t on every
// request and restarts at the unit-0 request, scale it to an angle in 1/1024 turns,
// and read cosine and sine from a quarter-wave table. The weight leaves three
// register stages after its request, and requests may come every cycle.
module csi_dft_weight
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  units,
  input  logic        request,
  input  logic        first,
  input  logic [5:0]  delay,
  output logic [15:0] weight_i,
  output logic [15:0] weight_q
);

`include "csi_dft_table.svh"

  // Phase accumulator
  logic [5:0] phase;
  logic [6:0] phase_sum;
  logic [5:0] phase_wrapped;
  logic [5:0] phase_next;
  logic [23:0] step;

  assign phase_sum = {1'b0, phase} + {1'b0, delay};
  assign phase_wrapped = 6'(phase_sum - {1'b0, units});
  assign phase_next = (phase_sum >= {1'b0, units}) ? phase_wrapped : phase_sum[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
    end else begin
      if (request) begin
        phase <= first ? 6'd0 : phase_next;
      end
      step <= DFT_PHASE_STEP[units];
    end
  end

  // Angle in 1/1024 turns, from bits 23:14 of phi Q
  logic [9:0] angle_next;
  logic [9:0] angle;

  assign angle_next = 10'((({18'd0, phase} * step) + 24'd8192) >> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      angle <= angle_next;
    end
  end

  // Quadrant and table
  logic [1:0] quadrant;
  logic [7:0] remainder;
  logic [14:0] sine;
  logic [14:0] cosine;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic negate_i;
  logic negate_q;

  assign quadrant = angle[9:8];
  assign remainder = angle[7:0];
  assign sine = DFT_QUARTER_SINE[remainder];
  assign cosine = DFT_QUARTER_COSINE[remainder];
  assign magnitude_i = {1'b0, quadrant[0] ? sine : cosine};
  assign magnitude_q = {1'b0, quadrant[0] ? cosine : sine};
  assign negate_i = quadrant[0] ^ quadrant[1];
  assign negate_q = ~quadrant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_i <= negate_i ? -magnitude_i : magnitude_i;
      weight_q <= negate_q ? -magnitude_q : magnitude_q;
    end
  end

  // A delay past N3 would need more than one wrap of the accumulator
  always_ff @(posedge clk) begin
    if (rst_n && request) begin
      assert (delay < units)
        else $error("csi_dft_weight: delay %0d not below N3 %0d", delay, units);
    end
  end

endmodule
