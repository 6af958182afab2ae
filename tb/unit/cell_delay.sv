// ===========================================================================
// cell_delay.sv : output delay of one kit cell
// ===========================================================================

`timescale 1ps/1ps

module cell_delay #(
  parameter int DELAY_PS = 20
) (
  input  wire source,
  output wire delayed
);

  assign #(DELAY_PS) delayed = source;

endmodule
