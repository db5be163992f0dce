// Behavioural stand-in for the kit AND-OR cell in local simulation (the sign-off tool brings its own)
module AO22x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
