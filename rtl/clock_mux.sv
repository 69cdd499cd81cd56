module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // kit cells, so that synthesis cannot fold the mux into the clock's loads
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
