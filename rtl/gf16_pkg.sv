// ===========================================================================
// gf16_pkg.sv : GF(16) arithmetic for the uplink RS code
// ===========================================================================

package gf16_pkg;

  // Product modulo x^4 + x + 1
  function automatic logic [3:0] gf16_mul(logic [3:0] a, logic [3:0] b);
    logic [3:0] product;
    logic [3:0] term;
    product = '0;
    term    = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[2:0], 1'b0} ^ (term[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  // alpha to a constant power
  function automatic logic [3:0] gf16_alpha_power(int power);
    logic [3:0] value;
    value = 4'b0001;
    for (int i = 0; i < power % 15; i++) begin
      value = gf16_mul(value, 4'b0010);
    end
    return value;
  endfunction

  // Logarithm to base alpha, zero for zero
  function automatic logic [3:0] gf16_log(logic [3:0] a);
    case (a)
      4'h1:    return 4'd0;
      4'h2:    return 4'd1;
      4'h3:    return 4'd4;
      4'h4:    return 4'd2;
      4'h5:    return 4'd8;
      4'h6:    return 4'd5;
      4'h7:    return 4'd10;
      4'h8:    return 4'd3;
      4'h9:    return 4'd14;
      4'hA:    return 4'd9;
      4'hB:    return 4'd7;
      4'hC:    return 4'd6;
      4'hD:    return 4'd13;
      4'hE:    return 4'd11;
      4'hF:    return 4'd12;
      default: return 4'd0;
    endcase
  endfunction

  // Multiplicative inverse, zero for zero
  function automatic logic [3:0] gf16_inverse(logic [3:0] a);
    case (a)
      4'h1:    return 4'h1;
      4'h2:    return 4'h9;
      4'h3:    return 4'hE;
      4'h4:    return 4'hD;
      4'h5:    return 4'hB;
      4'h6:    return 4'h7;
      4'h7:    return 4'h6;
      4'h8:    return 4'hF;
      4'h9:    return 4'h2;
      4'hA:    return 4'hC;
      4'hB:    return 4'h5;
      4'hC:    return 4'hA;
      4'hD:    return 4'h4;
      4'hE:    return 4'h3;
      4'hF:    return 4'h8;
      default: return 4'h0;
    endcase
  endfunction

  // Logarithm plus a constant, modulo 15
  function automatic logic [3:0] gf16_log_offset(logic [3:0] a, int offset);
    return 4'((int'(a) + offset) % 15);
  endfunction

endpackage
