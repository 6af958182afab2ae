// ===========================================================================
// reset_x_tb.sv : control outputs known after reset, from X
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Bunch crossing in tenths of a picosecond (1000 / 40.08 ns)
  localparam longint BX_TENTHS = 249501;

  localparam int HOLD_BX     = 8;
  localparam int SETTLE_BX   = 4;
  localparam int OBSERVE_BX  = 200;
  localparam int WATCHDOG_BX = 400;

  logic         clk_160;
  logic         clk_120;
  logic         clk_80;
  logic         ring_clk;
  logic         test_clk;
  logic         rst_word_n;
  logic         rst_core_n;
  logic         rst_tx_n;
  logic         rst_ring_n;
  logic [7:0]   scan_out;
  logic [255:0] phy_rx_data;
  logic [7:0]   phy_bitslip;
  logic [255:0] phy_tx_data;
  logic [63:0]  ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         ro_rate_half;
  logic         fc_busy;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  daq_top dut (
    .clk_160        (clk_160),
    .clk_120        (clk_120),
    .clk_80         (clk_80),
    .ring_clk       (ring_clk),
    .test_clk       (test_clk),
    .rate_half      (1'b0),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .phy_rx_data    (phy_rx_data),
    .phy_bitslip    (phy_bitslip),
    .phy_tx_data    (phy_tx_data),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_ready       (1'b1),
    .ro_rate_half   (ro_rate_half),
    .fc_data        (16'h0000),
    .fc_strobe      (1'b0),
    .fc_busy        (fc_busy),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Each PLL clock toggles 2N times a bunch crossing, every edge rounded to
  // the picosecond from the crossing itself, so that the rising edges of
  // the three clocks meet at every crossing as they do on the chip
  function automatic longint edge_ps(longint index, int toggles_per_bx);
    return (index * BX_TENTHS + 5 * toggles_per_bx) / (10 * toggles_per_bx);
  endfunction

  task automatic run_clock(ref logic clock, input int toggles_per_bx);
    longint previous;
    longint next;
    previous = 0;
    clock = 1'b1;
    for (longint index = 1; ; index++) begin
      next = edge_ps(index, toggles_per_bx);
      #((next - previous) * 1ps);
      clock = ~clock;
      previous = next;
    end
  endtask

  initial run_clock(clk_160, 8);
  initial run_clock(clk_120, 6);
  initial run_clock(clk_80, 4);

  initial begin
    ring_clk = 1'b0;
    forever #25 ring_clk = ~ring_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #20 test_clk = ~test_clk;
  end

  // Receive words change every word clock
  logic [31:0] word_count;

  initial word_count = '0;

  always @(posedge clk_160) begin
    word_count  <= word_count + 32'd1;
    phy_rx_data <= {8{word_count ^ 32'hC3A5_5A3C}};
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Registers start X and every reset is low from the start, except one
  // named by +skip_reset=NAME, which is held high so that its domain never
  // leaves X. A reset that starts X instead would only trip the assertions
  // of the RTL, which are disabled by the reset alone.
  string skipped;
  time   released_at;

  task automatic wait_bx(int count);
    #(count * BX_TENTHS / 10 * 1ps);
  endtask

  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped))
      skipped = "";
    rst_word_n = skipped == "rst_word_n";
    rst_core_n = skipped == "rst_core_n";
    rst_tx_n   = skipped == "rst_tx_n";
    rst_ring_n = skipped == "rst_ring_n";
    released_at = 0;

    wait_bx(HOLD_BX);
    @(negedge clk_160) rst_word_n = 1'b1;
    @(negedge clk_120) rst_core_n = 1'b1;
    @(negedge clk_80)  rst_tx_n   = 1'b1;
    @(negedge ring_clk) rst_ring_n = 1'b1;
    released_at = $time;
  end

  // -------------------------------------------------------------------------
  // Observation
  // -------------------------------------------------------------------------

  localparam int OUTPUTS = 6;

  string names [OUTPUTS] = '{"ro_valid", "ro_last", "fc_busy", "ring_out_valid", "phy_bitslip", "ro_rate_half"};
  int    unknown [OUTPUTS];
  int    samples;
  time   first_unknown [OUTPUTS];
  logic  observing;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(ro_rate_half), $isunknown(phy_bitslip), $isunknown(ring_out_valid),
            $isunknown(fc_busy), $isunknown(ro_last), $isunknown(ro_valid)};
  endfunction

  initial begin
    observing = 1'b0;
    samples = 0;
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first_unknown[index] = 0;
    end
  end

  // Every edge of the fastest clock and of the ring clock
  always @(clk_160 or ring_clk) begin
    if (observing) begin
      logic [OUTPUTS-1:0] flags;
      flags = unknown_outputs();
      samples++;
      for (int index = 0; index < OUTPUTS; index++)
        if (flags[index]) begin
          if (unknown[index] == 0)
            first_unknown[index] = $time;
          unknown[index]++;
        end
    end
  end

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  initial begin
    int    report;
    int    failed;
    string file;
    string label;

    wait (released_at != 0);
    wait_bx(SETTLE_BX);
    observing = 1'b1;
    wait_bx(OBSERVE_BX);
    observing = 1'b0;

    if (!$value$plusargs("report=%s", file))
      file = "reset_x.rpt";
    if (!$value$plusargs("label=%s", label))
      label = "rtl";
    report = $fopen(file, "w");
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      string figure;
      if (unknown[index] == 0)
        figure = $sformatf("known in all %0d samples", samples);
      else
        figure = $sformatf("X or Z in %0d of %0d samples, first at %0d ns", unknown[index], samples,
                           first_unknown[index]);
      $fdisplay(report, "%s %s %s", padded({label, " ", names[index], " after reset"}, 44), padded(figure, 58),
                unknown[index] == 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0)
        failed++;
    end
    $fclose(report);
    if (failed != 0)
      $error("%0d control outputs X or Z after reset", failed);
    $finish;
  end

  // A run that stops short of its report fails
  initial begin
    wait_bx(WATCHDOG_BX);
    $fatal(1, "watchdog: no report after %0d BX", WATCHDOG_BX);
  end

endmodule
