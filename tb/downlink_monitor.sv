// ===========================================================================
// downlink_monitor.sv : checks the downlink frames of all links
// ===========================================================================

`timescale 1ns/1ps

module downlink_monitor (
  input  logic         clk_80,
  input  logic         rst_tx_n,
  input  logic [255:0] phy_tx_data
);

  import daq_model_pkg::*;
  import bench_pkg::*;

  logic [31:0] high_word[8];
  longint      high_word_bx;
  logic [63:0] previous[8];
  bit          previous_usable[8];
  bit          awaiting_start;
  bit          started[8];
  longint      start_ps[8];

  function automatic void check_frame(int link, longint bx, logic [63:0] frame);
    longint      word_bx;
    int          controls[$];
    int          control;
    logic [35:0] state;
    logic [63:0] expected;
    bit          matched;

    // A frame whose word was not taken is not checked, but it still sets
    // the scrambler history of the next one.
    word_bx = bx - 2;
    if (!fc_taken_at.exists(word_bx) || !fc_taken_at[word_bx]) begin
      previous[link]        = frame;
      previous_usable[link] = frame[63:60] == 4'b1001;
      return;
    end

    if (previous_usable[link]) begin
      setting_candidates(CONTROL_LOG + link / 2, bx_start_ps(bx - 2), bx_start_ps(bx),
                         controls);
      if (controls[0] < 0) begin
        controls = {};
        for (int value = 0; value < 16; value++)
          controls.push_back(value | (value << 4));
      end
      matched = 1'b0;
      foreach (controls[i]) begin
        control  = link % 2 == 0 ? controls[i] & 15 : (controls[i] >> 4) & 15;
        state    = previous[link][59:24];
        expected = downlink_encode(fc_word_at[word_bx], 2'(control), 2'(control >> 2), state);
        if (expected == frame)
          matched = 1'b1;
      end
      check("downlink", matched,
            $sformatf("link %0d BX %0d: frame %h for fast-command word %h, expected %h", link, bx,
                      frame, fc_word_at[word_bx], expected));
    end else begin
      check("downlink", frame[63:60] == 4'b1001,
            $sformatf("link %0d BX %0d: header of frame %h", link, bx, frame));
    end
    previous[link]        = frame;
    previous_usable[link] = frame[63:60] == 4'b1001;
  endfunction

  // Every partition leaves a transmit reset at the same edge and takes its
  // phase from the same strobe, so every link starts with a frame's high
  // word, in transmit phase 0 and in the same cycle.
  function automatic void check_start(bit phase);
    int     waiting;
    longint first_ps;
    waiting = 0;
    for (int link = 0; link < 8; link++) begin
      if (started[link])
        continue;
      if (phy_tx_data[32 * link +: 32] == '0) begin
        waiting++;
        continue;
      end
      started[link]  = 1'b1;
      start_ps[link] = now_ps();
      check("resets", phase == 1'b0 && phy_tx_data[32 * link + 28 +: 4] == 4'b1001,
            $sformatf("link %0d starts after a transmit reset with %h in transmit phase %0d",
                      link, phy_tx_data[32 * link +: 32], phase));
    end
    if (waiting == 0) begin
      awaiting_start = 1'b0;
      first_ps       = start_ps[0];
      foreach (start_ps[link])
        if (start_ps[link] < first_ps)
          first_ps = start_ps[link];
      foreach (start_ps[link])
        check("resets", start_ps[link] == first_ps,
              $sformatf("link %0d starts %0d ps after the first link after a transmit reset",
                        link, start_ps[link] - first_ps));
    end
  endfunction

  initial begin
    high_word_bx   = -1;
    awaiting_start = 1'b0;
    foreach (previous_usable[link])
      previous_usable[link] = 1'b0;
  end

  always @(posedge rst_tx_n)
    if (outputs_judged) begin
      awaiting_start = 1'b1;
      foreach (started[link])
        started[link] = 1'b0;
    end

  // Each transmit cycle is sampled at its middle, away from the edges.
  always @(negedge clk_80) begin
    longint bx;
    bit     phase;
    bit     resetting;
    bx        = bx_now();
    phase     = now_ps() - bx_start_ps(bx) > 12475;
    resetting = rst_tx_n == 1'b0 ||
                (tx_release_ps.size() > 0 && now_ps() < tx_release_ps[$] + 24950);
    if (outputs_judged && awaiting_start && rst_tx_n) begin
      check_start(phase);
      if (awaiting_start && now_ps() > tx_release_ps[$] + 4 * 24950) begin
        foreach (started[link])
          check("resets", started[link],
                $sformatf("link %0d sends nothing 4 BX after a transmit reset", link));
        awaiting_start = 1'b0;
      end
    end
    if (outputs_judged) begin
      if (resetting) begin
        if (rst_tx_n == 1'b0)
          check("resets", phy_tx_data == '0,
                $sformatf("phy_tx_data %h during a transmit reset", phy_tx_data));
        foreach (previous_usable[link])
          previous_usable[link] = 1'b0;
      end else if (phase == 1'b1 && high_word_bx == bx) begin
        for (int link = 0; link < 8; link++)
          check_frame(link, bx, {high_word[link], phy_tx_data[32 * link +: 32]});
      end
    end
    if (phase == 1'b0) begin
      for (int link = 0; link < 8; link++)
        high_word[link] = phy_tx_data[32 * link +: 32];
      high_word_bx = bx;
    end
  end

endmodule
