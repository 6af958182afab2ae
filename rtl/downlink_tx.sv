// ===========================================================================
// downlink_tx.sv : downlink frame encoder for one link
// ===========================================================================

module downlink_tx (
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        frame_start,
  input  logic [31:0] fc_word,
  input  logic [1:0]  ic,
  input  logic [1:0]  ec,
  output logic [31:0] phy_tx_data
);

  logic [35:0] history;
  logic [35:0] scrambled;
  logic [23:0] parity;
  logic [63:0] frame;
  logic [31:0] second_word;

  // -------------------------------------------------------------------------
  // Frame
  // -------------------------------------------------------------------------

  scrambler36 u_scrambler (
    .data      ({ic, ec, fc_word}),
    .previous  (history),
    .scrambled (scrambled)
  );

  // Codeword k takes data slots k, k+4 and k+8 and parity slots k and k+4
  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_codeword
    logic [8:0] codeword_data;
    logic [5:0] codeword_parity;

    assign codeword_data = {scrambled[3*(codeword+8) +: 3],
                            scrambled[3*(codeword+4) +: 3],
                            scrambled[3*codeword +: 3]};

    rs7_encode u_encode (
      .data   (codeword_data),
      .parity (codeword_parity)
    );

    assign parity[3*(codeword+4) +: 3] = codeword_parity[5:3];
    assign parity[3*codeword +: 3]     = codeword_parity[2:0];
  end

  assign frame = {daq_pkg::DOWNLINK_HEADER, scrambled, parity};

  // -------------------------------------------------------------------------
  // Output words
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      history     <= 36'd0;
      second_word <= 32'd0;
      phy_tx_data <= 32'd0;
    end else if (frame_start) begin
      history     <= scrambled;
      second_word <= frame[31:0];
      phy_tx_data <= frame[63:32];
    end else begin
      phy_tx_data <= second_word;
    end
  end

endmodule
