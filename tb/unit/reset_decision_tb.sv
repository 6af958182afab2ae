// ===========================================================================
// reset_decision_tb.sv : L1A queue and rate switch against domain resets
// ===========================================================================

`timescale 1ns/1ps

module reset_decision_tb;

  import daq_pkg::READ_DELAY_BX;

  localparam real BX          = 1000.0 / 40.08;
  localparam int  SHOWN       = 12;
  localparam int  WAIT_BX     = 60;
  localparam time WATCHDOG    = 20ms;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SWITCH,
    SETTLE
  } rate_state_t;

  logic         clk_160    = 1'b0;
  logic         clk_120    = 1'b0;
  logic         clk_80     = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rate_half  = 1'b0;
  logic         rst_word_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n   = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ro_ready   = 1'b1;
  logic [15:0]  fc_data    = 16'd0;
  logic         fc_strobe  = 1'b0;
  wire  [7:0]   scan_out;
  wire  [7:0]   phy_bitslip;
  wire  [255:0] phy_tx_data;
  wire  [63:0]  ro_data;
  wire          ro_valid;
  wire          ro_last;
  wire          ro_rate_half;
  wire          fc_busy;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every clock rises at each BX boundary to the picosecond, and the
  // transmit clock also at mid-BX
  function automatic realtime edge_time(longint half, int halves);
    return (half / halves) * BX + (half % halves) * (BX / halves);
  endfunction

  task automatic run_clock(ref logic clk, input int halves);
    for (longint half = halves; ; half++) begin
      #(edge_time(half, halves) - $realtime);
      clk = ~clk;
    end
  endtask

  initial run_clock(clk_160, 8);
  initial run_clock(clk_120, 6);
  initial run_clock(clk_80, 4);
  always #25 ring_clk = ~ring_clk;

  function automatic realtime bx_start(longint number);
    return number * BX;
  endfunction

  function automatic longint bx_now();
    return longint'($floor($realtime / BX));
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // ==========================================================================
  // Top with stubbed partitions
  // ==========================================================================

  daq_top dut (
    .clk_160        (clk_160),
    .clk_120        (clk_120),
    .clk_80         (clk_80),
    .ring_clk       (ring_clk),
    .test_clk       (1'b0),
    .rate_half      (rate_half),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .phy_rx_data    (256'd0),
    .phy_bitslip    (phy_bitslip),
    .phy_tx_data    (phy_tx_data),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready),
    .ro_rate_half   (ro_rate_half),
    .fc_data        (fc_data),
    .fc_strobe      (fc_strobe),
    .fc_busy        (fc_busy),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Flops of the queue and the rate control, by their netlist names
  wire [2:0]  probe_write_pointer;
  wire [2:0]  probe_dropped;
  wire [8:0]  probe_entry_capture[4];
  wire [23:0] probe_entry_event[4];
  wire [11:0] probe_entry_bx[4];
  wire [1:0]  probe_rate_state;
  wire        probe_core_rate_half;
  wire [8:0]  probe_switch_bx;
  wire        probe_core_clock;
  wire [8:0]  probe_bx_count;

  `include "decision_probes.svh"

  // ==========================================================================
  // Fast commands
  // ==========================================================================

  // Each BX carries a word, its data half sampled at the BX boundary and
  // its strobe half, with the command bits, at mid-BX. Both halves change
  // a quarter BX away from the transmit edges.
  bit [2:0] command[longint];

  function automatic void send(longint word, bit l1a, bit bc0, bit ec0);
    command[word] = {l1a, bc0, ec0};
  endfunction

  initial begin
    for (longint word = 0; ; word++) begin
      wait_until(bx_start(word) + BX / 4);
      fc_strobe = 1'b1;
      fc_data   = command.exists(word) ? {command[word], 13'd0} : 16'd0;
      if (command.exists(word))
        command.delete(word);
      wait_until(bx_start(word) + 3 * BX / 4);
      fc_strobe = 1'b0;
      fc_data   = 16'd0;
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  int    report;
  int    passed = 0;
  int    failed = 0;
  string spread_name;

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void item(string name, string figure, bit pass);
    $fdisplay(report, "%s %s %s", padded(name, 44), padded(figure, 58), pass ? "PASS" : "FAIL");
    if (pass)
      passed++;
    else
      failed++;
  endfunction

  // Fall times of the failing trials, as ranges of consecutive picoseconds
  function automatic string ranges(int falls[$]);
    string text;
    int    first;
    text = "";
    foreach (falls[index]) begin
      if (index == 0 || falls[index] != falls[index - 1] + 1)
        first = falls[index];
      if (index == falls.size() - 1 || falls[index + 1] != falls[index] + 1)
        text = {text, text == "" ? "" : " ", first == falls[index] ? $sformatf("%0d", first)
                                                                  : $sformatf("%0d..%0d", first, falls[index])};
    end
    return text == "" ? "none" : text;
  endfunction

  // Every domain from reset, as at power-up. A wrong trial leaves the rate
  // control in a state of its own, so the next trial starts from here.
  task automatic power_up();
    rst_word_n = 1'b0;
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_ring_n = 1'b0;
    rate_half  = 1'b0;
    #(4 * BX + 3.0);
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_ring_n = 1'b1;
    #(40 * BX);
  endtask

  // ==========================================================================
  // Queue crossing
  // ==========================================================================

  // The transmit reset falls near the edge that queues an L1A. The queue
  // runs on the chip reset, so it must take that L1A once, with its own
  // numbers, or not at all.
  longint release_bx;

  // After a release at a BX start plus an eighth, the command registers
  // sample the first strobe in the BX after, and the counts restart at the
  // start of the BX after that (bx_count_next 1, bx_number 0xFFF).
  //
  // An L1A right after the release moves the pointer on, so that the swept
  // L1A meets every pointer value near the decision. BC0 and EC0 follow in
  // the next word, and the swept L1A's BX number is its distance from them.
  task automatic release_tx();
    wait_until(bx_start(release_bx) + BX / 8);
    rst_tx_n = 1'b1;
    send(release_bx + 1, 1'b1, 1'b0, 1'b0);
    send(release_bx + 2, 1'b0, 1'b1, 1'b1);
  endtask

  task automatic queue_sweep(int first_ps, int falls);
    int          ignored = 0;
    int          taken   = 0;
    int          wrong   = 0;
    int          wrong_falls[$];
    string       details[$];
    logic [2:0]  pointer;
    logic [2:0]  dropped;
    logic [2:0]  moved;
    logic [1:0]  slot;
    int          gap;
    int          offset_ps;
    longint      l1a_word;
    logic [8:0]  capture;
    logic [11:0] number;
    string       problem;

    // Reset placed as in every trial, so that each starts alike
    wait_until(bx_start(bx_now() + 1) + BX / 8);
    rst_tx_n   = 1'b0;
    release_bx = bx_now() + 2;
    release_tx();

    for (int trial = 0; trial < falls; trial++) begin
      offset_ps = first_ps + trial;

      // The distance changes from trial to trial and differs from the one
      // that the entry holds, so that a stale entry never passes
      wait_until(bx_start(release_bx + 3) - BX / 8);
      pointer = probe_write_pointer;
      dropped = probe_dropped;
      slot    = pointer[1:0];
      gap     = 1 + trial % 3;
      if (probe_entry_bx[slot] == 12'(gap))
        gap = gap % 3 + 1;
      l1a_word = release_bx + 2 + gap;
      send(l1a_word, 1'b1, 1'b0, 1'b0);

      // bx_count_next holds 1 until it steps at the start of BX
      // release_bx + 2, and again at each BX start up to the L1A's
      number  = 12'(gap);
      capture = 9'(2 + gap + READ_DELAY_BX);

      // The reset lasts long enough for the core to build both events, so
      // that the queue never fills
      wait_until(bx_start(l1a_word + 1) + offset_ps * 1ps);
      rst_tx_n   = 1'b0;
      release_bx = l1a_word + 9;
      release_tx();

      // Read before the next trial's first L1A
      wait_until(bx_start(release_bx + 2) - BX / 8);
      moved   = probe_write_pointer - pointer;
      problem = "";
      if ($isunknown({probe_write_pointer, probe_dropped}))
        problem = "pointer or drop count unknown";
      else if (probe_dropped != dropped)
        problem = $sformatf("drop count %0d to %0d", dropped, probe_dropped);
      else if (moved > 3'd1)
        problem = $sformatf("pointer moved by %0d", moved);
      else if (moved == 3'd1 && (probe_entry_capture[slot] !== capture || probe_entry_event[slot] !== 24'd0
                                 || probe_entry_bx[slot] !== number))
        problem = $sformatf("entry %0d holds capture %0d event %0d BX %0d, not %0d 0 %0d", slot,
                            probe_entry_capture[slot], probe_entry_event[slot], probe_entry_bx[slot],
                            capture, number);
      if (problem != "") begin
        wrong++;
        wrong_falls.push_back(offset_ps);
        details.push_back(problem);
      end else if (moved == 3'd1) begin
        taken++;
      end else begin
        ignored++;
      end
    end

    foreach (wrong_falls[index])
      if (index < SHOWN)
        item($sformatf("queue, spread %s, fall %0d ps", spread_name, wrong_falls[index]), details[index], 1'b0);
    if (wrong > SHOWN)
      $fdisplay(report, "queue, spread %s: %0d more wrong trials", spread_name, wrong - SHOWN);
    item($sformatf("queue, spread %s, trials", spread_name),
         $sformatf("%0d falls from %0d ps, %0d taken, %0d ignored", falls, first_ps, taken, ignored),
         taken + ignored + wrong == falls && falls > 0);
    item($sformatf("queue, spread %s, sweep crosses", spread_name),
         $sformatf("%0d taken, %0d ignored", taken, ignored), taken > 0 && ignored > 0);
    item($sformatf("queue, spread %s, L1A taken once or not", spread_name),
         $sformatf("%0d wrong at %s ps", wrong, ranges(wrong_falls)), wrong == 0);
  endtask

  // ==========================================================================
  // Stream crossing
  // ==========================================================================

  // The core reset falls while the rate control waits in DRAIN for a word
  // held on ro_valid. State, select and switch BX must change at one core
  // edge, with switch_bx the BX count of that edge.
  logic [1:0] last_state;
  logic       last_half;
  logic [8:0] last_switch_bx;
  logic [8:0] last_bx_count;
  int         core_edges;
  event       core_sampled;

  // Blocking, so that a task woken by the event sees this edge's values
  always @(negedge probe_core_clock) begin
    last_state     = probe_rate_state;
    last_half      = probe_core_rate_half;
    last_switch_bx = probe_switch_bx;
    last_bx_count  = probe_bx_count;
    core_edges++;
    -> core_sampled;
  end

  realtime valid_fell = 0.0;
  realtime core_rose  = 0.0;

  always @(negedge ro_valid)
    valid_fell = $realtime;

  always @(posedge probe_core_clock)
    core_rose = $realtime;

  task automatic wait_valid(logic value, output bit timed_out);
    realtime limit;
    limit     = $realtime + WAIT_BX * BX;
    timed_out = 1'b0;
    while (ro_valid !== value) begin
      if ($realtime > limit) begin
        timed_out = 1'b1;
        return;
      end
      #(BX / 8);
    end
  endtask

  task automatic wait_state(rate_state_t value, output bit timed_out);
    realtime limit;
    limit     = $realtime + WAIT_BX * BX;
    timed_out = 1'b0;
    while (probe_rate_state !== value) begin
      if ($realtime > limit) begin
        timed_out = 1'b1;
        return;
      end
      #(BX / 8);
    end
  endtask

  // Next rising edge of the clock that the core mux selects
  function automatic realtime next_core_edge(realtime after);
    int     halves;
    longint half;
    halves = probe_core_rate_half ? 4 : 6;
    half   = longint'($ceil(after / (BX / halves)));
    if (half % 2)
      half++;
    return edge_time(half, halves);
  endfunction

  // One trial: a word held on the port, a rate change, and the core reset
  // falling at offset_ps from the next core edge. Without a window yet, the
  // fall comes early and measures the clear's way to ro_valid.
  task automatic stream_trial(int offset_ps, bit measure, output int arrival_ps, output int insertion_ps,
                              output int switch_edge, output string problem);
    bit         timed_out;
    realtime    target;
    realtime    fall;
    int         edges_before;
    logic [1:0] state_then;
    logic       half_then;
    logic [8:0] switch_then;
    logic [8:0] count_then;

    problem      = "";
    switch_edge  = 0;
    arrival_ps   = -1;
    insertion_ps = 0;
    wait_state(RUN, timed_out);
    if (!timed_out) begin
      send(bx_now() + 2, 1'b1, 1'b0, 1'b0);
      wait_valid(1'b1, timed_out);
    end
    if (!timed_out) begin
      rate_half = !rate_half;
      wait_state(DRAIN, timed_out);
    end
    if (timed_out) begin
      problem = $sformatf("no word held in DRAIN within %0d BX, state %0d", WAIT_BX, probe_rate_state);
      return;
    end

    target = next_core_edge($realtime + BX / 2);
    fall   = measure ? target - BX / 8 : target + offset_ps * 1ps;
    wait_until(fall);
    edges_before = core_edges;
    rst_core_n   = 1'b0;

    // Each core edge after the fall, compared with the one before, until
    // the first that changes any of the three
    for (int edges = 0; edges < 12 && switch_edge == 0; edges++) begin
      state_then  = last_state;
      half_then   = last_half;
      switch_then = last_switch_bx;
      count_then  = last_bx_count;
      @(core_sampled);
      if (edges == 0)
        insertion_ps = int'((core_rose - target) * 1000.0);
      if (last_state != state_then || last_half != half_then || last_switch_bx != switch_then) begin
        switch_edge = core_edges - edges_before;
        if (last_state != SWITCH || last_half == half_then || last_switch_bx != count_then)
          problem = $sformatf("state %0d to %0d, select %0d to %0d, switch BX %0d to %0d, count %0d",
                              state_then, last_state, half_then, last_half, switch_then, last_switch_bx,
                              count_then);
      end
    end
    if (switch_edge == 0)
      problem = "no switch within 12 core edges";
    if (measure && valid_fell > fall)
      arrival_ps = int'((valid_fell - fall) * 1000.0);

    wait_until($realtime + BX);
    rst_core_n = 1'b1;
  endtask

  task automatic stream_sweep(int before_ps, int after_ps);
    int    wrong   = 0;
    int    trials  = 0;
    int    edges[int];
    int    wrong_falls[$];
    string details[$];
    int    arrival_ps;
    int    insertion_ps;
    int    unused_ps;
    int    first_ps;
    int    switch_edge;
    string problem;
    string crossing;

    ro_ready = 1'b0;
    stream_trial(0, 1'b1, arrival_ps, insertion_ps, switch_edge, problem);
    if (problem != "" || arrival_ps < 0) begin
      item($sformatf("stream, spread %s, measuring trial", spread_name),
           problem != "" ? problem : "ro_valid never cleared", 1'b0);
      return;
    end
    // A fall at -arrival_ps clears ro_valid right at the core edge. The
    // decision's flops see it a few cells later, and their clock a few
    // cells after the edge, so the window of before_ps and after_ps around
    // that fall holds the arrival at each of them.
    first_ps = -arrival_ps - before_ps;

    for (int offset_ps = first_ps; offset_ps <= -arrival_ps + after_ps; offset_ps++) begin
      stream_trial(offset_ps, 1'b0, unused_ps, unused_ps, switch_edge, problem);
      trials++;
      if (problem != "") begin
        wrong++;
        wrong_falls.push_back(offset_ps);
        details.push_back(problem);
        power_up();
      end else begin
        edges[switch_edge] = edges.exists(switch_edge) ? edges[switch_edge] + 1 : 1;
      end
    end

    foreach (wrong_falls[index])
      if (index < SHOWN)
        item($sformatf("stream, spread %s, fall %0d ps", spread_name, wrong_falls[index]), details[index], 1'b0);
    if (wrong > SHOWN)
      $fdisplay(report, "stream, spread %s: %0d more wrong trials", spread_name, wrong - SHOWN);
    item($sformatf("stream, spread %s, trials", spread_name),
         $sformatf("%0d falls from %0d ps, clear %0d ps, clock %0d ps", trials, first_ps, arrival_ps,
                   insertion_ps),
         trials == before_ps + after_ps + 1);
    foreach (edges[edge_number])
      crossing = {crossing, crossing == "" ? "" : ", ", $sformatf("%0d at edge %0d", edges[edge_number], edge_number)};
    item($sformatf("stream, spread %s, sweep crosses", spread_name),
         crossing == "" ? "no switch" : crossing, edges.num() > 1);
    item($sformatf("stream, spread %s, switch at one edge", spread_name),
         $sformatf("%0d wrong at %s ps", wrong, ranges(wrong_falls)), wrong == 0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string file;
    string sweeps;
    int    spread_ps;
    int    queue_first_ps;
    int    queue_falls;
    int    stream_before_ps;
    int    stream_after_ps;

    if (!$value$plusargs("report=%s", file))
      file = "reset_decision.rpt";
    if (!$value$plusargs("sweeps=%s", sweeps))
      sweeps = "queue,stream";
    if (!$value$plusargs("spread_ps=%d", spread_ps))
      spread_ps = 2000;
    if (!$value$plusargs("queue_first_ps=%d", queue_first_ps))
      queue_first_ps = -1600;
    if (!$value$plusargs("queue_falls=%d", queue_falls))
      queue_falls = 2001;
    if (!$value$plusargs("stream_before_ps=%d", stream_before_ps))
      stream_before_ps = 400;
    if (!$value$plusargs("stream_after_ps=%d", stream_after_ps))
      stream_after_ps = 400;
    spread_name = $sformatf("%0d ps", spread_ps);
    report      = $fopen(file, "w");

    power_up();

    if (sweeps == "queue" || sweeps == "queue,stream")
      queue_sweep(queue_first_ps, queue_falls);
    if (sweeps == "stream" || sweeps == "queue,stream")
      stream_sweep(stream_before_ps, stream_after_ps);

    $fdisplay(report, "reset decisions, spread %s: %0d passed, %0d failed", spread_name, passed, failed);
    $fclose(report);
    $display("reset decisions, spread %s: %0d passed, %0d failed", spread_name, passed, failed);
    if (failed > 0)
      $error("%0d reset decision items failed", failed);
    $finish;
  end

  // A run that stops short of its report fails
  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: reset decision bench still running at %0t", $time);
  end

endmodule
