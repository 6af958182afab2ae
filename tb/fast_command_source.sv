// ===========================================================================
// fast_command_source.sv : trigger source with the accepted L1A rule
// ===========================================================================

`timescale 1ns/1ps

module fast_command_source (
  input  logic        clk_80,
  input  logic        rst_tx_n,
  input  logic        fc_busy,
  output logic [15:0] fc_data,
  output logic        fc_strobe
);

  import bench_pkg::*;

  logic [31:0] word;
  int          edges_out_of_reset;
  int          edges_since_fall;
  bit          busy_sample;
  int          busy_count;
  longint      last_l1a_bx;
  int          high_needed;
  int          low_needed;

  // ==========================================================================
  // Accepted L1A rule
  // ==========================================================================

  // For every k, a window of k*spacing BX holds at most k+1 L1As. Checking the
  // windows that end at the new L1A and reach back to each earlier one covers
  // every window.
  function automatic bit rule_allows(longint bx);
    int     spacing;
    longint distance;
    longint windows;
    int     newer;
    spacing = phy_half || near_rate_toggle(bx, RELOCK_BX, RELOCK_BX) ? 9 : 6;
    newer   = 1;
    for (int i = l1a_bx_list.size() - 1; i >= 0 && newer < 200; i--) begin
      newer++;
      distance = bx - l1a_bx_list[i] + 1;
      windows  = (distance + spacing - 1) / spacing;
      if (newer > windows + 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic void take_word(longint bx, logic [31:0] value, bit loss_allowed);
    l1a_record_t record;
    if (value[30])
      note_bx_reference(bx, 1'b1);
    if (value[29])
      next_number = 0;
    if (value[31]) begin
      record.number       = next_number;
      record.bx           = bx;
      record.loss_allowed = loss_allowed;
      record.drop_allowed = drop_window;
      record.flushed      = 1'b0;
      l1a_pending.push_back(record);
      l1a_bx_list.push_back(bx);
      l1a_taken++;
      l1a_last_number = next_number;
      next_number     = (next_number + 1) % (1 << 24);
      last_l1a_bx     = bx;
      if (busy_sample)
        busy_count++;
    end
  endfunction

  function automatic logic [31:0] compose(longint bx, bit taken);
    logic [31:0] value;
    bit          wanted;
    bit          loss_allowed;
    value        = {3'b000, 29'(random32())};
    loss_allowed = 1'b0;

    if (forced_word.exists(bx)) begin
      value = forced_word[bx];
    end else if (strobe_dropped.exists(bx)) begin
      taken = 1'b0;
    end else if (taken && !quiet_words) begin
      if (request_bc0) begin
        value[30]   = 1'b1;
        request_bc0 = 1'b0;
      end
      if (request_ec0) begin
        value[29]   = 1'b1;
        value[31]   = l1a_enable && rule_allows(bx);
        request_ec0 = 1'b0;
      end else if (over_burst > 0) begin
        value[31]    = 1'b1;
        loss_allowed = 1'b1;
        over_burst--;
      end else if (l1a_enable) begin
        wanted = l1a_period > 0 ? bx - last_l1a_bx >= l1a_period : chance(l1a_percent);
        if (busy_sample && busy_count >= busy_allowance)
          wanted = 1'b0;
        value[31] = wanted && rule_allows(bx);
      end
    end

    fc_word_at[bx]  = value;
    fc_taken_at[bx] = taken;
    if (taken)
      take_word(bx, value, loss_allowed);
    return value;
  endfunction

  // ==========================================================================
  // fc_busy against the derandomizer fill
  // ==========================================================================

  // Under the accepted rule the builder is never more than one event behind,
  // so an L1A 26 BX old (32 BX at half rate) is built. Up to 8 words may sit
  // in the reader's buffer outside the derandomizer. For the upper bound
  // every taken L1A is built.
  function automatic void check_busy(longint bx);
    int     level;
    int     age;
    int     built;
    int     lower;
    int     upper;
    bit     recent;

    if (!busy_check_enable || !setting_steady(BUSY_LOG, now_ps()))
      return;
    if (tx_release_ps.size() > 0 && now_ps() < tx_release_ps[$] + 8 * 24950)
      return;
    if (rst_tx_n == 1'b0)
      return;
    level = setting_now(BUSY_LOG);
    age   = phy_half || near_rate_toggle(bx, RELOCK_BX, RELOCK_BX) ? 32 : 26;

    built  = 0;
    recent = 1'b0;
    foreach (l1a_bx_list[i]) begin
      if (l1a_bx_list[i] <= bx - age)
        built++;
      if (l1a_bx_list[i] > bx - 24)
        recent = 1'b1;
    end
    lower = 18 * built - words_transferred - 8;
    if (lower > 1024 - 26)
      lower = 1024 - 26;
    upper = 18 * l1a_taken - words_transferred;

    high_needed = lower > level ? high_needed + 1 : 0;
    low_needed  = upper <= level && upper < 1024 - 40 && !recent ? low_needed + 1 : 0;
    if (high_needed >= 2)
      check("busy", busy_sample,
            $sformatf("fc_busy low with at least %0d words held (level %0d)", lower, level));
    if (low_needed >= 2)
      check("busy", !busy_sample,
            $sformatf("fc_busy high with at most %0d words held and no L1A pending", upper));
  endfunction

  // ==========================================================================
  // Port
  // ==========================================================================

  initial begin
    fc_data            = '0;
    fc_strobe          = 1'b0;
    word               = '0;
    edges_out_of_reset = 0;
    edges_since_fall   = 0;
    busy_sample        = 1'b0;
    busy_count         = 0;
    last_l1a_bx        = -1000;
    high_needed        = 0;
    low_needed         = 0;
  end

  always @(negedge rst_tx_n) begin
    edges_out_of_reset = 0;
    edges_since_fall   = 0;
  end

  always @(negedge clk_80) begin
    busy_sample = fc_busy;
  end

  // The first half of word n is sampled at edge 1 of BX n, so the word is
  // taken when two edges have passed since the reset input rose and three
  // since it fell. The second bound decides only for a pulse with no edge
  // inside it.
  always @(posedge clk_80) begin
    longint bx;
    bx = bx_now();
    if (rst_tx_n && edges_out_of_reset < 1000)
      edges_out_of_reset++;
    if (edges_since_fall < 1000)
      edges_since_fall++;
    if (phase_now(2) == 0) begin
      if (!busy_sample)
        busy_count = 0;
      busy_run = busy_sample ? busy_run + 1 : 0;
      if (outputs_judged)
        check_busy(bx);
      word = compose(bx, sources_armed && edges_out_of_reset >= 2 && edges_since_fall >= 3);
      #1;
      fc_data   = word[31:16];
      fc_strobe = !strobe_dropped.exists(bx);
    end else begin
      #1;
      fc_data   = word[15:0];
      fc_strobe = 1'b0;
    end
  end

endmodule
