// ===========================================================================
// clock_mux_glitchfree.sv : glitch-free two-input clock mux
// ===========================================================================

module clock_mux_glitchfree (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic test_mode,
  input  logic select,
  output logic clk_out,
  output logic enable_a,
  output logic enable_b
);

  logic hold_n;
  logic rst_a_n;
  logic rst_b_n;
  logic request_a;
  logic request_b;
  logic request_a_sync;
  logic request_b_sync;
  logic clk_a_low;
  logic clk_b_low;
  logic gated_a_n;
  logic gated_b_n;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Test mode holds both enables cleared, so these registers need no scan
  // and the functional output stays low while the test clock runs.
  assign hold_n = rst_n & ~test_mode;

  reset_sync u_reset_a (
    .clk       (clk_a),
    .rst_in_n  (hold_n),
    .test_mode (test_mode),
    .rst_out_n (rst_a_n)
  );

  reset_sync u_reset_b (
    .clk       (clk_b),
    .rst_in_n  (hold_n),
    .test_mode (test_mode),
    .rst_out_n (rst_b_n)
  );

  // ---------------------------------------------------------------------------
  // Enable chains
  // ---------------------------------------------------------------------------

  // A side asks for its clock only once the other side has let go
  assign request_a = ~select & ~enable_b;
  assign request_b =  select & ~enable_a;

  sync_bit u_sync_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (request_a),
    .q     (request_a_sync)
  );

  sync_bit u_sync_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (request_b),
    .q     (request_b_sync)
  );

  // The kit has rising-edge flops only. The last stage is clocked by the
  // inverted input, so each enable changes while its clock is low.
  sg13g2_inv_1 clk_a_inverter (
    .A (clk_a),
    .Y (clk_a_low)
  );

  sg13g2_inv_1 clk_b_inverter (
    .A (clk_b),
    .Y (clk_b_low)
  );

  sg13g2_dfrbpq_1 enable_a_reg (
    .CLK     (clk_a_low),
    .D       (request_a_sync),
    .RESET_B (rst_a_n),
    .Q       (enable_a)
  );

  sg13g2_dfrbpq_1 enable_b_reg (
    .CLK     (clk_b_low),
    .D       (request_b_sync),
    .RESET_B (rst_b_n),
    .Q       (enable_b)
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // Both clocks enter the A pins of equal gates, so that the duty cycle
  // shifts alike for either input.
  sg13g2_nand2_2 gate_a (
    .A (clk_a),
    .B (enable_a),
    .Y (gated_a_n)
  );

  sg13g2_nand2_2 gate_b (
    .A (clk_b),
    .B (enable_b),
    .Y (gated_b_n)
  );

  sg13g2_nand2_2 gate_out (
    .A (gated_a_n),
    .B (gated_b_n),
    .Y (clk_out)
  );

endmodule
