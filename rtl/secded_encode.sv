// ===========================================================================
// secded_encode.sv : extended Hamming (64,57) encoder
// ===========================================================================

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  always_comb begin
    int index;

    // Data in the positions that are not powers of two
    code  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position - 1] = data[index];
        index++;
      end
    end

    // Hamming parity at positions 1, 2, 4, 8, 16 and 32
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int position = 1; position < 64; position++) begin
        if (position[bit_index] && (position & (position - 1)) != 0) begin
          code[(1 << bit_index) - 1] ^= code[position - 1];
        end
      end
    end

    // Overall parity
    code[63] = ^code[62:0];
  end

endmodule
