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

  function automatic void check_frame(int link, longint bx, logic [63:0] frame);
    longint      word_bx;
    int          controls[$];
    int          control;
    logic [35:0] state;
    logic [63:0] expected;
    bit          matched;

    word_bx = bx - 2;
    if (!fc_taken_at.exists(word_bx) || !fc_taken_at[word_bx]) begin
      previous_usable[link] = 1'b0;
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

  initial begin
    high_word_bx = -1;
    foreach (previous_usable[link])
      previous_usable[link] = 1'b0;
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
