// ===========================================================================
// pair_fc_capture.sv : fast-command word capture and transmit phase
// ===========================================================================

module pair_fc_capture (
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [15:0] fc_data,
  input  logic        fc_strobe,
  output logic        frame_start,
  output logic [31:0] fc_word
);

  logic phase;

  // The phase runs on by itself through a missing strobe
  assign frame_start = fc_strobe | phase;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !frame_start;
    end
  end

  // First half at edge 0, second half at edge 1
  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      fc_word <= 32'd0;
    end else if (frame_start) begin
      fc_word[31:16] <= fc_data;
    end else begin
      fc_word[15:0] <= fc_data;
    end
  end

endmodule
