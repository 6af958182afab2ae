// ===========================================================================
// lockstep_port.sv : one port of both releases compared
// ===========================================================================

module lockstep_port #(
  parameter int    WIDTH  = 1,
  parameter int    CLOCKS = 1,
  parameter string NAME   = ""
) (
  input logic [CLOCKS-1:0] clocks,
  input logic [WIDTH-1:0]  release13,
  input logic [WIDTH-1:0]  release12
);

  longint samples    = 0;
  longint mismatches = 0;
  string  first      = "";

  // Each falling edge of each clock samples both values in the preponed
  // region of its time step, so a rising edge of another clock at the same
  // time step cannot race the sample
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    clocking sample @(negedge clocks[clock]);
      input release13, release12;
    endclocking

    always @(sample) begin
      samples++;
      if (sample.release13 !== sample.release12) begin
        mismatches++;
        if (mismatches == 1)
          first = $sformatf("first at %0.3f ns, release 1.3 %h, release 1.2 %h", $realtime, sample.release13,
                            sample.release12);
      end
    end
  end

  final
    $display("LOCKSTEP %s samples %0d mismatches %0d%s", NAME, samples, mismatches,
             mismatches > 0 ? {" ", first} : "");

endmodule
