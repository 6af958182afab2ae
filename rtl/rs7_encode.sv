// ===========================================================================
// rs7_encode.sv : RS(7,5) parity over GF(8), shortened to three symbols
// ===========================================================================

module rs7_encode (
  input  logic [8:0] data,
  output logic [5:0] parity
);

  // g(x) = x^2 + alpha^4 x + alpha^3, field x^3 + x + 1
  localparam logic [2:0] G1 = 3'b110;
  localparam logic [2:0] G0 = 3'b011;

  function automatic logic [2:0] gf_multiply(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] product;
    logic [2:0] power;
    product = 3'b000;
    power   = left;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ power;
      end
      power = {power[1], power[0] ^ power[2], power[2]};
    end
    return product;
  endfunction

  // Remainder of m(x) x^2 by g(x), highest symbol first
  always_comb begin
    logic [2:0] high;
    logic [2:0] low;
    logic [2:0] feedback;
    high = 3'b000;
    low  = 3'b000;
    for (int symbol = 2; symbol >= 0; symbol--) begin
      feedback = data[3*symbol +: 3] ^ high;
      high     = low ^ gf_multiply(feedback, G1);
      low      = gf_multiply(feedback, G0);
    end
    parity = {high, low};
  end

endmodule
