module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select only changes while every register and memory port on both
  // clocks is idle, so no glitch-free structure is needed.
  sg13g2_mux2_2 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S(select),
    .X(clk_out)
  );

endmodule
