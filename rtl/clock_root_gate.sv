// ===========================================================================
// clock_root_gate.sv : fixed gate matching the rate mux delay
// ===========================================================================

module clock_root_gate (
  input  logic clk_in,
  output logic clk_out
);

  logic enable_on;
  logic gated_n;

  // The transmit root passes the same two gates as the word and core roots,
  // so that the three roots start with equal delay. The cells are kept
  // although they fold to a wire.
  (* keep *)
  sg13g2_tiehi tie_on (
    .L_HI (enable_on)
  );

  (* keep *)
  sg13g2_nand2_2 gate_a (
    .A (clk_in),
    .B (enable_on),
    .Y (gated_n)
  );

  (* keep *)
  sg13g2_nand2_2 gate_out (
    .A (gated_n),
    .B (enable_on),
    .Y (clk_out)
  );

endmodule
