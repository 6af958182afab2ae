// ===========================================================================
// secded_decode.sv : two-stage (64,57) SEC-DED decoder
// ===========================================================================

module secded_decode #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [63:0]          code,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [56:0]          data,
  output logic                 corrected,
  output logic                 uncorrectable,
  output logic [TAG_WIDTH-1:0] tag_out
);

  logic [63:0]          code_held;
  logic [5:0]           syndrome;
  logic                 parity;
  logic [TAG_WIDTH-1:0] tag_held;
  logic [5:0]           syndrome_next;

  // Codeword position (from 1) of each data bit: the positions that are not
  // powers of two, in increasing order
  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] positions;
    int               count;
    positions = '0;
    count     = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[count] = 6'(position);
        count++;
      end
    end
    return positions;
  endfunction

  localparam logic [56:0][5:0] DATA_POSITIONS = data_positions();

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------

  always_comb begin
    syndrome_next = 6'd0;
    for (int position = 1; position < 64; position++) begin
      if (code[position - 1]) begin
        syndrome_next = syndrome_next ^ 6'(position);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_held <= 64'd0;
      syndrome  <= 6'd0;
      parity    <= 1'b0;
      tag_held  <= '0;
    end else begin
      code_held <= code;
      syndrome  <= syndrome_next;
      parity    <= ^code;
      tag_held  <= tag_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  // A single error at a parity position or at c[63] leaves the data alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data          <= 57'd0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
      tag_out       <= '0;
    end else begin
      for (int index = 0; index < 57; index++) begin
        data[index] <= code_held[DATA_POSITIONS[index] - 6'd1] ^ (parity && syndrome == DATA_POSITIONS[index]);
      end
      corrected     <= parity;
      uncorrectable <= !parity && syndrome != 6'd0;
      tag_out       <= tag_held;
    end
  end

endmodule
