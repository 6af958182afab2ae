// ===========================================================================
// rs15_syndrome.sv : deinterleave and RS(15,13) syndromes of a frame
// ===========================================================================

module rs15_syndrome
  import gf16_pkg::*;
(
  input  logic [125:0] frame,
  input  logic         half,
  output logic [11:0]  syndrome1,
  output logic [11:0]  syndrome2,
  output logic [11:0]  log1,
  output logic [11:0]  log2
);

  logic [103:0]          full_data;
  logic [47:0]           half_data;
  logic [2:0][10:0][3:0] full_symbol;
  logic [2:0][10:0][3:0] half_symbol;
  logic [2:0][10:0][3:0] symbol;

  // Data regions with the shortening zeros
  assign full_data = {2'b00, frame[125:24]};
  assign half_data = {2'b00, frame[61:16]};

  // Codeword symbols by position, parity at 0 and 1
  always_comb begin
    full_symbol = '0;
    for (int slot = 0; slot < 26; slot++) begin
      full_symbol[slot % 3][slot / 3 + 2] = full_data[4*slot +: 4];
    end
    for (int slot = 0; slot < 6; slot++) begin
      full_symbol[slot % 3][slot / 3] = frame[4*slot +: 4];
    end

    half_symbol = '0;
    for (int slot = 0; slot < 12; slot++) begin
      half_symbol[slot % 2][slot / 2 + 2] = half_data[4*slot +: 4];
    end
    for (int slot = 0; slot < 4; slot++) begin
      half_symbol[slot % 2][slot / 2] = frame[4*slot +: 4];
    end
  end

  assign symbol = half ? half_symbol : full_symbol;

  // S1 = c(alpha), S2 = c(alpha^2)
  always_comb begin
    syndrome1 = '0;
    syndrome2 = '0;
    for (int codeword = 0; codeword < 3; codeword++) begin
      for (int position = 0; position < 11; position++) begin
        syndrome1[4*codeword +: 4] ^= gf16_mul(symbol[codeword][position], gf16_alpha_power(position));
        syndrome2[4*codeword +: 4] ^= gf16_mul(symbol[codeword][position], gf16_alpha_power(2 * position));
      end
    end
  end

  // Logarithms for the locate step
  always_comb begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      log1[4*codeword +: 4] = gf16_log(syndrome1[4*codeword +: 4]);
      log2[4*codeword +: 4] = gf16_log(syndrome2[4*codeword +: 4]);
    end
  end

endmodule
