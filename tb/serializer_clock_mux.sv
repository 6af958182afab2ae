// ===========================================================================
// serializer_clock_mux.sv : glitch-free clock mux of the readout serializer
// ===========================================================================

`timescale 1ns/1ps

module serializer_clock_mux (
  input  logic clk_full,
  input  logic clk_half,
  input  logic select_half,
  output logic clock
);

  logic full_meta;
  logic full_enable;
  logic half_meta;
  logic half_enable;

  initial begin
    full_meta   = 1'b0;
    full_enable = 1'b0;
    half_meta   = 1'b0;
    half_enable = 1'b0;
  end

  // Each side waits for the other's enable to fall, and every enable
  // changes while its own clock is low.
  always @(posedge clk_full)
    full_meta <= !select_half && !half_enable;

  always @(negedge clk_full)
    full_enable <= full_meta;

  always @(posedge clk_half)
    half_meta <= select_half && !full_enable;

  always @(negedge clk_half)
    half_enable <= half_meta;

  assign clock = (clk_full && full_enable) || (clk_half && half_enable);

endmodule
