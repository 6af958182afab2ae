// ===========================================================================
// link_pair_stub.sv : partition macro with quiet outputs
// ===========================================================================

module link_pair (
  input  logic         clk_word,
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         clk_ring,
  input  logic         rst_word_n,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_ring_n,
  input  logic         rate_half,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [63:0]  phy_rx_data,
  output logic [1:0]   phy_bitslip,
  output logic [63:0]  phy_tx_data,
  input  logic         bx_word,
  input  logic         bx_core,
  input  logic [8:0]   bx_count,
  input  logic [15:0]  fc_data,
  input  logic         fc_strobe,
  output logic [255:0] rd_data,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  // The ring passes through, so that the top's own node still sees its
  // frames
  assign scan_out       = 8'd0;
  assign phy_bitslip    = 2'd0;
  assign phy_tx_data    = 64'd0;
  assign rd_data        = 256'd0;
  assign ring_out_data  = ring_in_data;
  assign ring_out_valid = ring_in_valid;

endmodule
