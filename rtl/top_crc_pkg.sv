// ===========================================================================
// top_crc_pkg.sv : CRC-32 step over one 64-bit event word
// ===========================================================================

package top_crc_pkg;

  // IEEE 802.3 polynomial, reflected
  parameter logic [31:0] CRC32_POLYNOMIAL = 32'hEDB8_8320;

  // Bytes are taken from bits [7:0] upwards and each byte from its LSB, so
  // the word is consumed from bit 0 to bit 63. The step is linear in the
  // state and the data together.
  function automatic logic [31:0] crc32_step(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] crc;
    crc = state;
    for (int index = 0; index < 64; index++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[index]) ? CRC32_POLYNOMIAL : 32'h0);
    end
    return crc;
  endfunction

endpackage
