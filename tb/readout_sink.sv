// ===========================================================================
// readout_sink.sv : readout stream receiver and event checker
// ===========================================================================

`timescale 1ns/1ps

module readout_sink (
  input  logic        clk_120,
  input  logic        clk_80,
  input  logic        rst_core_n,
  input  logic        ro_rate_half,
  input  logic        ro_valid,
  input  logic        ro_last,
  input  logic [63:0] ro_data,
  output logic        ro_ready
);

  import bench_pkg::*;

  logic        sink_clock;
  logic        seen_valid;
  logic        seen_last;
  logic        seen_ready;
  logic [63:0] seen_data;
  logic        seen_rate;
  logic [63:0] words[$];
  bit          discarding;
  longint      cycles;
  longint      rate_change_ps;
  longint      quiet_ps;

  serializer_clock_mux u_clock_mux (
    .clk_full    (clk_120),
    .clk_half    (clk_80),
    .select_half (ro_rate_half),
    .clock       (sink_clock)
  );

  function automatic void take(logic [63:0] data, logic last);
    logic [63:0] event_words[18];
    words_transferred++;
    if (discarding) begin
      if (last)
        discarding = 1'b0;
      return;
    end
    words.push_back(data);
    if (words.size() == 1 && data[63:56] != 8'hA5) begin
      check_fail("stream", $sformatf("event starts with %h", data));
      words      = {};
      discarding = !last;
      return;
    end
    if (last) begin
      check("stream", words.size() == 18,
            $sformatf("ro_last on word %0d of an event", words.size() - 1));
      if (words.size() == 18) begin
        foreach (event_words[w])
          event_words[w] = words[w];
        last_cycles.push_back(cycles);
        check_event(event_words);
      end
      words = {};
    end else if (words.size() == 18) begin
      check_fail("stream", "no ro_last on word 17");
      words      = {};
      discarding = 1'b1;
    end
  endfunction

  initial begin
    ro_ready       = 1'b0;
    seen_valid     = 1'b0;
    seen_last      = 1'b0;
    seen_ready     = 1'b0;
    seen_data      = '0;
    seen_rate      = 1'b0;
    discarding     = 1'b0;
    cycles         = 0;
    rate_change_ps = -US_PS;
    quiet_ps       = 0;
  end

  // A core reset empties the stream, so a partial event is forgotten.
  always @(negedge rst_core_n) begin
    words      = {};
    discarding = 1'b0;
  end

  // Outputs are sampled in the middle of the cycle and count at the next edge.
  always @(negedge sink_clock) begin
    seen_valid = ro_valid;
    seen_last  = ro_last;
    seen_data  = ro_data;
    seen_ready = ro_ready;
    if (outputs_judged) begin
      if (ro_rate_half !== seen_rate) begin
        check("rate", !ro_valid, "ro_rate_half changed while ro_valid was high");
        rate_change_ps = now_ps();
        quiet_ps       = (ro_rate_half ? 12475 : 8317) * 2;
        seen_rate      = ro_rate_half;
        check_pass("rate");
      end
      if (rst_core_n == 1'b0 ||
          (core_release_ps.size() > 0 && now_ps() < core_release_ps[$] + 2 * 24950))
        check("resets", !ro_valid, "ro_valid high during or just after a core reset");
      if (ro_valid && now_ps() < rate_change_ps + 8 * 24950 - quiet_ps)
        check_fail("rate", $sformatf("ro_valid %0d ps after ro_rate_half changed",
                                     now_ps() - rate_change_ps));
    end else begin
      seen_rate = ro_rate_half;
    end
  end

  always @(posedge sink_clock) begin
    cycles++;
    if (outputs_judged && seen_valid && seen_ready)
      take(seen_data, seen_last);
    #1;
    ro_ready = chance(ready_percent);
  end

endmodule
