module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  // and-or mux with a static select, so no glitch reaches the ring domain
  AO22x2_ASAP7_75t_R u_mux (
    .A1(functional_clk),
    .A2(test_mode_n),
    .B1(test_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
