// ===========================================================================
// descrambler58.sv : self-synchronizing x^58 + x^39 + 1 descrambler
// ===========================================================================

module descrambler58 (
  input  logic         clk,
  input  logic         advance_clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         half,
  input  logic [101:0] scrambled,
  output logic [101:0] payload,
  output logic         history_complete
);

  logic [57:0]  previous;
  logic [1:0]   history_state;
  logic [159:0] full_stream;
  logic [103:0] half_stream;
  logic [101:0] full_payload;
  logic [45:0]  half_payload;

  // Line bits in order, the newest in bit 0
  assign full_stream = {previous, scrambled};
  assign half_stream = {previous, scrambled[45:0]};

  always_comb begin
    for (int i = 0; i < 102; i++) begin
      full_payload[i] = full_stream[i] ^ full_stream[i + 39] ^ full_stream[i + 58];
    end
    for (int i = 0; i < 46; i++) begin
      half_payload[i] = half_stream[i] ^ half_stream[i + 39] ^ half_stream[i + 58];
    end
  end

  assign payload = half ? {56'd0, half_payload} : full_payload;

  // The frame in use becomes history when the next one arrives. The clock
  // is gated by advance.
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= half ? {previous[11:0], scrambled[45:0]} : scrambled[57:0];
    end
  end

  // History taken since the reset: 0 no frame held yet, 1 a frame held and
  // no history, 2 one half-rate frame (46 bits), 3 at least 58 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_state <= 2'd0;
    end else if (advance && history_state != 2'd3) begin
      history_state <= (history_state == 2'd1 && !half) ? 2'd3 : history_state + 2'd1;
    end
  end

  // The frame that the next advance brings in finds 58 bits of history
  assign history_complete = (history_state >= 2'd2) || (history_state == 2'd1 && !half);

endmodule
