// ===========================================================================
// top_bx_phase.sv : BX phase of a rate-muxed clock, by measurement
// ===========================================================================

module top_bx_phase #(
  parameter int FULL_CYCLES = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bx_toggle,
  output logic       measured,
  output logic       half,
  output logic       bx_seen,
  output logic       last_next,
  output logic       last
);

  localparam logic [1:0] FULL_LAST = 2'(FULL_CYCLES - 1);

  logic       toggle_sampled;
  logic       toggle_previous;
  logic [2:0] cycles;
  logic       half_now;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       half_next;

  // ---------------------------------------------------------------------------
  // BX boundary
  // ---------------------------------------------------------------------------

  // The toggle changes at the boundary. Edge 0 coincides with that change
  // and still samples the old value, so the first edge to see it is edge 1
  // at either rate, and bx_seen is high in phase 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_sampled  <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_sampled  <= bx_toggle;
      toggle_previous <= toggle_sampled;
    end
  end

  assign bx_seen = toggle_sampled ^ toggle_previous;

  // ---------------------------------------------------------------------------
  // Cycles per BX
  // ---------------------------------------------------------------------------

  // Cycles from one bx_seen to the next: 2 at half rate, FULL_CYCLES at
  // full. The count stays at 0 until the first boundary after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 3'd0;
    end else if (bx_seen) begin
      cycles <= 3'd1;
    end else if (cycles != 3'd0 && cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  assign half_now = (cycles == 3'd2);

  // Markers wait for the second boundary after reset, the first with a
  // count behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= 1'b0;
    end else if (bx_seen && cycles != 3'd0) begin
      measured <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase
  // ---------------------------------------------------------------------------

  always_comb begin
    if (bx_seen) begin
      half_next  = half_now;
      phase_next = half_now ? 2'd0 : 2'd2;
    end else begin
      half_next  = half;
      phase_next = (phase == (half ? 2'd1 : FULL_LAST)) ? 2'd0 : phase + 2'd1;
    end
  end

  // Two markers never come back to back, also while the rate or the
  // transmit phase changes, because a BX has at least two cycles.
  assign last_next = measured && !last && (phase_next == (half_next ? 2'd1 : FULL_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      half  <= 1'b0;
      last  <= 1'b0;
    end else begin
      phase <= phase_next;
      half  <= half_next;
      last  <= last_next;
    end
  end

endmodule
