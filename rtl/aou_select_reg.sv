module aou_select_reg (
  input  logic clk,
  input  logic d,
  output logic q
);

  // kit flop under a fixed name, so that each mode's constraints can name its QN pin
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(~d),
    .QN(q)
  );

endmodule
