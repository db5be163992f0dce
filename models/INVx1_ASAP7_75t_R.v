// Behavioural stand-in for the kit inverter in local simulation (the sign-off tool brings its own)
module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
