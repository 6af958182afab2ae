// ===========================================================================
// bx_markers.sv : BX markers and count for the partitions
// ===========================================================================

module bx_markers (
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic [8:0] bx_count_next,
  output logic       bx_word,
  output logic       bx_core,
  output logic [8:0] bx_count,
  output logic       core_measured,
  output logic       core_bx_seen
);

  logic core_last_next;
  logic count_clk;

  // ---------------------------------------------------------------------------
  // Word domain
  // ---------------------------------------------------------------------------

  /* verilator lint_off PINCONNECTEMPTY */
  top_bx_phase #(
    .FULL_CYCLES (4)
  ) u_word_phase (
    .clk       (clk_word),
    .rst_n     (rst_word_n),
    .bx_toggle (bx_count_next[0]),
    .measured  (),
    .half      (),
    .bx_seen   (),
    .last_next (),
    .last      (bx_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  /* verilator lint_off PINCONNECTEMPTY */
  top_bx_phase #(
    .FULL_CYCLES (3)
  ) u_core_phase (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .bx_toggle (bx_count_next[0]),
    .measured  (core_measured),
    .half      (),
    .bx_seen   (core_bx_seen),
    .last_next (core_last_next),
    .last      (bx_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The count of the coming BX loads with the marker, straight from the
  // transmit register, which has held it since the boundary. The gate also
  // stays open while the reset is asserted, because a synchronized reset
  // that starts low in simulation makes no edge.
  clock_gate u_count_gate (
    .clk       (clk_core),
    .enable    (!rst_core_n || core_last_next),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bx_count <= 9'd0;
    end else begin
      bx_count <= bx_count_next;
    end
  end

endmodule
