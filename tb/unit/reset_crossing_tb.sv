// ===========================================================================
// reset_crossing_tb.sv : lone word resets against the core's crossing capture
// ===========================================================================

`timescale 1ns/1ps

module reset_crossing_tb;

  localparam real BX          = 1000.0 / 40.08;
  localparam real CORE_PERIOD = BX / 3;
  localparam int  LINKS       = 2;
  localparam int  RESET_BX    = 3;
  localparam int  RELOCK_BX   = 200;
  localparam int  SEARCH_BX   = 16;
  localparam int  LOCK_FRAMES = 4;
  localparam int  ROUNDS      = 3;
  localparam int  SHOWN       = 20;
  localparam time WATCHDOG    = 2ms;

  string names[LINKS] = '{"a", "b"};

  logic         clk_word   = 1'b0;
  logic         clk_core   = 1'b0;
  logic         clk_tx     = 1'b0;
  logic         clk_ring   = 1'b0;
  logic         rst_word_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n   = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         bx_word    = 1'b0;
  logic         bx_core    = 1'b0;
  logic [8:0]   bx_count   = 9'd0;
  wire  [63:0]  phy_rx_data;
  wire  [1:0]   phy_bitslip;
  wire  [63:0]  phy_tx_data;
  wire  [255:0] rd_data;
  wire  [7:0]   scan_out;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  // ==========================================================================
  // Clocks and BX markers
  // ==========================================================================

  // Edges are placed from the BX boundary, so that the word, core and
  // transmit clocks rise together there to the picosecond
  function automatic realtime edge_time(longint half, int halves);
    return (half / halves) * BX + (half % halves) * (BX / halves);
  endfunction

  task automatic run_clock(ref logic clk, input int halves);
    for (longint half = halves; ; half++) begin
      #(edge_time(half, halves) - $realtime);
      clk = ~clk;
    end
  endtask

  initial run_clock(clk_word, 8);
  initial run_clock(clk_core, 6);
  initial run_clock(clk_tx, 4);
  always #25 clk_ring = ~clk_ring;

  // The top's marker registers, 1 ns after their clock
  int      word_phase = 0;
  int      core_phase = 0;
  longint  bx_number  = 1;
  realtime core_edge  = 0.0;

  always @(posedge clk_word) begin
    bx_word    <= #1ns (word_phase == 3);
    word_phase  = (word_phase + 1) % 4;
  end

  always @(posedge clk_core) begin
    core_edge = $realtime;
    bx_core  <= #1ns (core_phase == 2);
    if (core_phase == 2)
      bx_count <= #1ns 9'(bx_number + 1);
    core_phase = (core_phase + 1) % 3;
    if (core_phase == 0)
      bx_number++;
  end

  // ==========================================================================
  // Partition and uplinks
  // ==========================================================================

  link_pair dut (
    .clk_word       (clk_word),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .rate_half      (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .phy_rx_data    (phy_rx_data),
    .phy_bitslip    (phy_bitslip),
    .phy_tx_data    (phy_tx_data),
    .bx_word        (bx_word),
    .bx_core        (bx_core),
    .bx_count       (bx_count),
    .fc_data        (16'd0),
    .fc_strobe      (1'b0),
    .rd_data        (rd_data),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  uplink_line #(.LINK(0)) u_line_a (
    .clk_word (clk_word),
    .bitslip  (phy_bitslip[0]),
    .word     (phy_rx_data[31:0])
  );

  uplink_line #(.LINK(1)) u_line_b (
    .clk_word (clk_word),
    .bitslip  (phy_bitslip[1]),
    .word     (phy_rx_data[63:32])
  );

  // Crossing register flops of both links, by their netlist names
  wire         probe_crossing_toggle[LINKS];
  wire         probe_crossing_toggle_seen[LINKS];
  wire         probe_crossing_valid[LINKS];
  wire [125:0] probe_crossing_frame[LINKS];

  `include "crossing_probes.svh"

  // ==========================================================================
  // Crossing check
  // ==========================================================================

  // A frame that the core takes as new and valid must be one that the link
  // sent, later than the last one taken
  int           step            = -1;
  realtime      fall_offset     = 0.0;
  bit           armed           = 1'b0;
  int           last_taken[LINKS];
  logic [125:0] last_frame[LINKS];
  int           checked[LINKS]  = '{default: 0};
  int           since[LINKS]    = '{default: 0};
  realtime      first_valid[LINKS];
  bit           toggle_rose[LINKS];
  int           wrong           = 0;
  string        wrong_items[$];
  string        wrong_figures[$];
  event         crossing_checked;

  function automatic int frame_number(int link, logic [125:0] frame);
    return link == 0 ? u_line_a.frame_number(frame) : u_line_b.frame_number(frame);
  endfunction

  function automatic void take_wrong(int link, string what);
    wrong++;
    wrong_items.push_back($sformatf("%s, link %s, %0.3f ns", step < 0 ? "power-up" : $sformatf("reset step %0d", step),
                                    names[link], $realtime));
    wrong_figures.push_back(step < 0 ? what : $sformatf("%s, fall %0.3f ns after a core edge", what, fall_offset));
  endfunction

  function automatic void check_link(int link);
    logic         toggle;
    logic         seen;
    logic         valid;
    logic [125:0] frame;
    int           number;
    toggle            = probe_crossing_toggle[link];
    seen              = probe_crossing_toggle_seen[link];
    valid             = probe_crossing_valid[link];
    frame             = probe_crossing_frame[link];
    toggle_rose[link] = 1'b0;
    if ($isunknown({toggle, seen, valid})) begin
      take_wrong(link, "unknown toggle or valid");
      return;
    end
    if (toggle == seen)
      return;
    toggle_rose[link] = toggle;
    if (!valid)
      return;
    number = $isunknown(frame) ? -1 : frame_number(link, frame);
    if (number < 0) begin
      take_wrong(link, $sformatf("valid, never sent, %0d bits off frame %0d, %0d bits zero",
                                 $countones(frame ^ last_frame[link]), last_taken[link],
                                 $countones(~frame)));
    end else if (number <= last_taken[link]) begin
      take_wrong(link, $sformatf("valid, frame %0d again, last taken %0d", number, last_taken[link]));
    end else begin
      if (since[link] == 0)
        first_valid[link] = $realtime;
      checked[link]++;
      since[link]++;
      last_taken[link] = number;
      last_frame[link] = frame;
    end
  endfunction

  always @(negedge clk_core) begin
    if (armed)
      for (int link = 0; link < LINKS; link++)
        check_link(link);
    -> crossing_checked;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  int report;
  int passed = 0;
  int failed = 0;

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

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both links take LOCK_FRAMES valid frames, or the wait ends after
  // RELOCK_BX
  task automatic wait_locked(output bit locked);
    since = '{default: 0};
    locked = 1'b0;
    repeat (3 * RELOCK_BX) begin
      @(crossing_checked);
      if (since[0] >= LOCK_FRAMES && since[1] >= LOCK_FRAMES) begin
        locked = 1'b1;
        return;
      end
    end
  endtask

  // The PHY retrains during the reset and comes back with the header at a
  // new bit position. Its new words start as the reset falls, so the few
  // words taken before the gearbox clears can reach a frame, unless
  // +retrain_at_release keeps the old line running until the release.
  bit retrain_at_fall;

  function automatic void retrain();
    u_line_a.retrain($urandom_range(1, 127));
    u_line_b.retrain($urandom_range(1, 127));
  endfunction

  initial begin
    string   file;
    int      steps;
    int      rounds;
    int      resets;
    int      applied;
    int      relocked;
    int      unlocked;
    int      reference;
    bit      locked;
    realtime release_time;

    if (!$value$plusargs("report=%s", file))
      file = "reset_crossing.rpt";
    if (!$value$plusargs("steps=%d", steps))
      steps = 40;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = ROUNDS;
    retrain_at_fall = !$test$plusargs("retrain_at_release");
    report          = $fopen(file, "w");
    applied         = 0;
    relocked        = 0;
    unlocked        = 0;
    last_taken      = '{default: -1};
    last_frame      = '{default: '0};

    // Every domain from reset, then both links to lock
    #(4 * BX + 3.0);
    rst_word_n = 1'b1;
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_ring_n = 1'b1;
    armed      = 1'b1;
    wait_locked(locked);
    item("both links lock from power-up", locked ? "yes" : $sformatf("not within %0d BX", RELOCK_BX),
         locked);

    // Each step waits for the falling core edge after the reference link's
    // crossing has taken toggle 1, and then for its own share of the core
    // period, so that the clear meets a toggle of 1 and the fall sweeps the
    // core period. The links take turns as the reference.
    resets = rounds * LINKS * steps;
    for (int index = 0; locked && index < resets; index++) begin
      reference = index % LINKS;
      do
        @(crossing_checked);
      while (!toggle_rose[reference]);
      #((index / LINKS % steps) * CORE_PERIOD / steps);
      step        = index;
      fall_offset = $realtime - core_edge;
      rst_word_n  = 1'b0;
      applied++;
      if (retrain_at_fall)
        retrain();

      #(RESET_BX * BX);
      rst_word_n   = 1'b1;
      release_time = $realtime;
      if (!retrain_at_fall)
        retrain();

      wait_locked(locked);
      if (!locked) begin
        for (int link = 0; link < LINKS; link++)
          if (since[link] < LOCK_FRAMES)
            item($sformatf("reset step %0d, link %s", step, names[link]),
                 $sformatf("no relock within %0d BX of the release at %0.3f ns", RELOCK_BX, release_time), 1'b0);
        break;
      end
      relocked++;
      if (first_valid[0] - release_time >= SEARCH_BX * BX && first_valid[1] - release_time >= SEARCH_BX * BX)
        unlocked++;
    end

    foreach (wrong_items[index])
      if (index < SHOWN)
        item(wrong_items[index], wrong_figures[index], 1'b0);
    if (wrong > SHOWN)
      $fdisplay(report, "%0d more wrong frames", wrong - SHOWN);

    item("word resets applied", $sformatf("%0d of %0d, the fall in %0d steps of the core period",
         applied, resets, steps), applied == resets);
    item("both links relock after every reset", $sformatf("%0d of %0d", relocked, applied),
         relocked == applied && applied > 0);
    item("no valid frame for 16 BX after a release", $sformatf("%0d of %0d resets", unlocked, applied),
         unlocked == applied && applied > 0);
    foreach (names[link])
      item($sformatf("valid frames checked, link %s", names[link]), $sformatf("%0d", checked[link]),
           checked[link] > 0);
    item("every new valid frame was sent, none twice", $sformatf("%0d wrong", wrong), wrong == 0);

    $fdisplay(report, "reset crossing: %0d passed, %0d failed", passed, failed);
    $fclose(report);
    $display("reset crossing: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("%0d reset crossing items failed", failed);
    $finish;
  end

  // A run that stops short of its report fails
  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog: reset crossing still running at %0t", $time);
  end

endmodule
