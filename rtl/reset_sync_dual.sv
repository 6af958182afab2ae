// ===========================================================================
// reset_sync_dual.sv : reset synchronizer with a clocked second output
// ===========================================================================

module reset_sync_dual (
  input  logic clk,
  input  logic rst_in_n,
  input  logic chip_rst_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_clocked_n
);

  logic meta;
  logic sync;
  logic sync_meta;
  logic sync_held;
  logic clocked;

  // Asserted at once, released on the second edge. The release also waits
  // for an edge at which the clocked output is low, because a pulse with no
  // edge inside it would otherwise leave the clocked clears one edge behind
  // the rest of the domain.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta && (sync || !clocked);
    end
  end

  // The clocked output falls two edges after sync, through two stages, and
  // rises one edge after it. Registers that another domain samples take it
  // as a synchronous clear, so that they never change between clock edges
  // and clear only once the rest of the domain is in reset. Only while every
  // reset input is low, when the clocks may stop, does it fall at once.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      sync_meta <= 1'b0;
      sync_held <= 1'b0;
    end else begin
      sync_meta <= sync;
      sync_held <= sync_meta;
    end
  end

  assign clocked = sync_meta | sync_held;

  // Scan drives both outputs straight from the port, through kept kit
  // muxes as in reset_sync
  sg13g2_mux2_1 u_bypass (
    .A0 (sync),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

  sg13g2_mux2_1 u_bypass_clocked (
    .A0 (clocked),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_clocked_n)
  );

endmodule
