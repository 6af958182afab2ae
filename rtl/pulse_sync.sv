// ===========================================================================
// pulse_sync.sv : single-cycle pulse crossing by toggle
// ===========================================================================

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic src_started;
  logic dst_toggle;
  logic dst_seen;

  // A source reset can flip the toggle back to 0, which the destination may
  // take as a pulse. One more pulse after every source reset makes that
  // outcome the same whatever the number of earlier pulses.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle  <= 1'b0;
      src_started <= 1'b0;
    end else begin
      src_started <= 1'b1;
      if (src_pulse || !src_started) begin
        src_toggle <= !src_toggle;
      end
    end
  end

  sync_bit u_sync_toggle (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_seen  <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      dst_seen  <= dst_toggle;
      dst_pulse <= dst_toggle != dst_seen;
    end
  end

endmodule
