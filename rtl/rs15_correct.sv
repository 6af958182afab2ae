// ===========================================================================
// rs15_correct.sv : RS(15,13) error locate and single-symbol correction
// ===========================================================================

module rs15_correct
  import gf16_pkg::*;
(
  input  logic [101:0] payload,
  input  logic         half,
  input  logic [11:0]  syndrome1,
  input  logic [11:0]  syndrome2,
  input  logic [11:0]  log1,
  input  logic [11:0]  log2,
  output logic [101:0] corrected_payload,
  output logic [2:0]   corrected,
  output logic [2:0]   uncorrectable
);

  logic [2:0][8:0][3:0] error_symbol;
  logic [101:0]         full_error;
  logic [45:0]          half_error;

  // Locate per codeword. The error sits at position p when log S2 equals
  // log S1 + p modulo 15, which is compared for every p to avoid a subtractor.
  always_comb begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      logic [3:0]  s1;
      logic [3:0]  s2;
      logic [3:0]  value;
      logic [10:0] hit;
      int          length;
      logic        located;

      s1    = syndrome1[4*codeword +: 4];
      s2    = syndrome2[4*codeword +: 4];
      value = gf16_mul(gf16_mul(s1, s1), gf16_inverse(s2));

      if (half) begin
        length = (codeword < 2) ? 8 : 0;
      end else begin
        length = (codeword < 2) ? 11 : 10;
      end

      for (int position = 0; position < 11; position++) begin
        hit[position] = (s1 != 4'h0) && (s2 != 4'h0) && (position < length)
                     && (log2[4*codeword +: 4] == gf16_log_offset(log1[4*codeword +: 4], position));
      end

      located                 = (hit != '0);
      corrected[codeword]     = located;
      uncorrectable[codeword] = ((s1 != 4'h0) || (s2 != 4'h0)) && !located;

      for (int index = 0; index < 9; index++) begin
        error_symbol[codeword][index] = hit[index + 2] ? value : 4'h0;
      end
    end
  end

  // Error pattern back in slot order
  always_comb begin
    for (int i = 0; i < 102; i++) begin
      full_error[i] = error_symbol[(i / 4) % 3][(i / 4) / 3][i % 4];
    end
    for (int i = 0; i < 46; i++) begin
      half_error[i] = error_symbol[(i / 4) % 2][(i / 4) / 2][i % 4];
    end
  end

  assign corrected_payload = payload ^ (half ? {56'd0, half_error} : full_error);

endmodule
