// ===========================================================================
// scrambler36.sv : one frame of the x^36 + x^25 + 1 scrambler
// ===========================================================================

module scrambler36 (
  input  logic [35:0] data,
  input  logic [35:0] previous,
  output logic [35:0] scrambled
);

  logic [35:11] early;

  // A frame is exactly 36 bits, so the previous frame is the whole history.
  // Bits 35 to 11 reach back into it for both taps, the last 11 bits take
  // their x^25 tap from this frame.
  assign early = data[35:11] ^ previous[35:11] ^ previous[24:0];

  assign scrambled = {early, data[10:0] ^ previous[10:0] ^ early[35:25]};

endmodule
