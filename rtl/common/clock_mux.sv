// Clock mux

module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static in each mode, so the mux needs no glitch protection
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x1_ASAP7_75t_R u_gate (
    .A1(clk_0),
    .A2(select_n),
    .B1(clk_1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
