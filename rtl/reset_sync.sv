// ===========================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan drives the reset straight from the port. A kit mux, kept as
  // written, so that the reset's bypass stays one cell that the layout can
  // find and move beside the synchronizer, whatever logic reads the reset.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
