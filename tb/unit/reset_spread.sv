// ===========================================================================
// reset_spread.sv : reset tree and clear-to-Q delay of one flop
// ===========================================================================

`timescale 1ns/1ps

module reset_spread #(
  parameter int INDEX = 0
) (
  input  logic source,
  output logic delayed
);

  int unsigned seed      = 1;
  int unsigned spread_ps = 2000;
  int unsigned falls     = 0;
  int unsigned delay_ps;
  bit          fixed     = 1'b0;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  initial begin
    void'($value$plusargs("spread_seed=%d", seed));
    void'($value$plusargs("spread_ps=%d", spread_ps));
    fixed = $test$plusargs("spread_fixed");

    // An input that holds its value from time 0 makes no event
    #0;
    if (delayed === 1'bx)
      delayed = source;
  end

  // A new delay is drawn at every fall and kept for the release that
  // follows, so that each reset meets a different order of arrival. With
  // +spread_fixed every flop keeps one delay for the whole run.
  always @(source) begin
    if (source === 1'b0 && !fixed)
      falls++;
    delay_ps = mix(seed ^ mix(INDEX + mix(falls))) % (spread_ps + 1);
    delayed <= #(delay_ps * 1ps) source;
  end

endmodule
