// ===========================================================================
// clock_test_mux.sv : test clock select on a clock root
// ===========================================================================

module clock_test_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;
  logic gated_functional_n;
  logic gated_test_n;

  sg13g2_inv_1 mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  // Same NAND-NAND form as the rate muxes, clocks on the A pins
  sg13g2_nand2_2 gate_functional (
    .A (clk_functional),
    .B (functional_mode),
    .Y (gated_functional_n)
  );

  sg13g2_nand2_2 gate_test (
    .A (clk_test),
    .B (test_mode),
    .Y (gated_test_n)
  );

  sg13g2_nand2_2 gate_out (
    .A (gated_functional_n),
    .B (gated_test_n),
    .Y (clk_out)
  );

endmodule
