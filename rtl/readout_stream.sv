// ===========================================================================
// readout_stream.sv : valid/ready readout output stage
// ===========================================================================

module readout_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pause,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  output logic        head_pop,
  output logic [63:0] ro_data,
  output logic        ro_valid,
  output logic        ro_last,
  input  logic        ro_ready
);

  logic advance;
  logic offer;
  logic data_clk;

  // A word on the port stays until it is taken. A pause only stops the
  // next word from being put up.
  assign offer    = head_valid && !pause;
  assign advance  = !ro_valid || ro_ready;
  assign head_pop = advance && offer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
    end else if (advance) begin
      ro_valid <= offer;
    end
  end

  // ro_ready is a port, so it stays in the hold term and the gate opens on a
  // waiting word alone. The gate also stays open while the reset is
  // asserted, because a synchronized reset that starts low in simulation
  // makes no edge, and the registers then reset at clock edges only.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (!rst_n || offer),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_data <= 64'd0;
      ro_last <= 1'b0;
    end else if (advance) begin
      ro_data <= head_data;
      ro_last <= head_last;
    end
  end

endmodule
