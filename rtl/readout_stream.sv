// ===========================================================================
// readout_stream.sv : valid/ready readout output stage
// ===========================================================================

module readout_stream (
  input  logic        clk,
  input  logic        rst_n,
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

  // A word on the port stays until it is taken. A pause only stops the
  // next word from being put up.
  assign advance  = !ro_valid || ro_ready;
  assign head_pop = advance && head_valid && !pause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_data  <= 64'd0;
      ro_last  <= 1'b0;
    end else if (advance) begin
      ro_valid <= head_valid && !pause;
      if (head_pop) begin
        ro_data <= head_data;
        ro_last <= head_last;
      end
    end
  end

endmodule
