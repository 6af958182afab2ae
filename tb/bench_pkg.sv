// ===========================================================================
// bench_pkg.sv : shared state and checks of the top-level testbench
// ===========================================================================

package bench_pkg;

  // The package keeps its own picosecond unit, because $realtime read in a
  // nanosecond unit came back rounded to whole nanoseconds in one simulator.
  timeunit 1ps;
  timeprecision 1ps;

  import daq_model_pkg::*;

  // =========================================================================
  // Time base
  // =========================================================================

  // BX is 24950.1 ps, kept in tenths of a picosecond so that the three PLL
  // clocks computed from it rise at exactly the same picosecond every BX.
  localparam longint BX_TENTHS = 249501;
  localparam longint ORIGIN_PS = 20000;
  localparam longint US_PS     = 1000000;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic longint bx_start_ps(longint bx);
    return ORIGIN_PS + (bx * BX_TENTHS + 5) / 10;
  endfunction

  // An instant a few picoseconds before a boundary still belongs to the
  // boundary's BX, which absorbs the rounding of edge times.
  function automatic longint bx_at(longint time_ps);
    if (time_ps < ORIGIN_PS)
      return -1;
    return ((time_ps - ORIGIN_PS) * 10 + 10) / BX_TENTHS;
  endfunction

  function automatic longint bx_now();
    return bx_at(now_ps());
  endfunction

  // Phase of a rising edge of a clock with edges_per_bx rising edges per BX
  function automatic int phase_now(int edges_per_bx);
    longint offset;
    offset = now_ps() - bx_start_ps(bx_now());
    return int'((offset * 10 * edges_per_bx + BX_TENTHS / 2) / BX_TENTHS);
  endfunction

  // Toggle time of a clock with toggles_per_bx half periods per BX
  function automatic longint toggle_ps(longint index, int toggles_per_bx);
    return ORIGIN_PS + (index * BX_TENTHS + 5 * toggles_per_bx) / (10 * toggles_per_bx);
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  // Own generator, so that a run repeats exactly in every simulator
  longint unsigned random_state = 1;

  function automatic void seed_random(longint unsigned seed);
    random_state = (seed * 64'h9E3779B97F4A7C15) ^ 64'hD1B54A32D192ED03;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_bits();
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // =========================================================================
  // Check accounting
  // =========================================================================

  localparam int SHOWN_MESSAGES = 8;

  string group_order[$] = '{"lock", "entries", "events", "stream", "l1a", "busy",
                            "downlink", "ring", "registers", "counters", "resets",
                            "rate", "workload"};
  int    group_checks[string];
  int    group_errors[string];
  string required_groups[$];
  int    total_errors = 0;

  function automatic void check_pass(string group);
    if (group_checks.exists(group))
      group_checks[group]++;
    else
      group_checks[group] = 1;
  endfunction

  function automatic void check_fail(string group, string message);
    check_pass(group);
    if (group_errors.exists(group))
      group_errors[group]++;
    else
      group_errors[group] = 1;
    total_errors++;
    if (group_errors[group] <= SHOWN_MESSAGES)
      $display("ERROR %0d ns %s: %s", now_ps() / 1000, group, message);
    else if (group_errors[group] == SHOWN_MESSAGES + 1)
      $display("ERROR %0d ns %s: further messages of this group suppressed", now_ps() / 1000,
               group);
  endfunction

  function automatic void check(string group, bit condition, string message);
    if (condition)
      check_pass(group);
    else
      check_fail(group, message);
  endfunction

  // =========================================================================
  // Test control
  // =========================================================================

  string test_name;
  bit    sources_armed = 1'b0;
  bit    bench_done = 1'b0;

  // Frames launched up to this many BX after a cause must be valid again
  localparam longint RELOCK_BX = 64;

  // Release times of the resets, and whether reset has acted on every domain
  longint word_release_ps[$];
  longint core_release_ps[$];
  longint tx_release_ps[$];
  longint ring_release_ps[$];
  bit     outputs_judged = 1'b0;

  // Rate of the front ends and the PHY, and the instants of rate_half changes
  bit     phy_half    = 1'b0;
  bit     phy_stopped = 1'b0;
  longint rate_toggle_bx[$];

  // =========================================================================
  // Uplink frames
  // =========================================================================

  typedef enum int {FAULT_NONE, FAULT_CORRECTABLE, FAULT_UNCORRECTABLE, FAULT_HEADER} fault_t;

  typedef struct {
    bit              half;
    payload_t        payload;
    bit              header_ok;
    logic [2:0]      corrected;
    logic [2:0]      uncorrectable;
    fault_t          fault;
    int              header_run;
    int              phase;
    int              count;
    bit              restart;
    bit              round_end;
  } frame_record_t;

  typedef struct {
    longint first;
    longint last;
  } span_t;

  // Frames by the BX of their launch edge
  frame_record_t frame_at[8][longint];

  // Frame BX spans where an entry may be invalid, and where it can't be valid
  span_t may_invalid[8][$];
  span_t must_invalid[8][$];

  // Spans of BX in which older entries became invalid (core reset, rate
  // change, bx_count break)
  span_t invalidations[$];

  // Lone core resets, from the BX in which the reset input fell to the last
  // BX whose entry stays invalid once the domain has left reset
  span_t core_restarts[$];

  // Faults for the next frames of each link, then the standing fault
  fault_t fault_plan[8][$];
  fault_t fault_default[8] = '{default: FAULT_NONE};

  // Lock phases seen in valid entries
  bit phase_seen[4] = '{default: 1'b0};

  // =========================================================================
  // Search, bitslip and confirm as the PHY sees them
  // =========================================================================

  localparam int LOCK_HEADERS    = 16;
  localparam int CONFIRM_HEADERS = 4;

  // Length and BX of the last bitslip burst, and BX of the last cause that
  // restarts a search, per link
  int     last_slips[8]      = '{default: 0};
  longint last_burst_bx[8]   = '{default: -1};
  longint last_restart_bx[8] = '{default: -1};

  // Word phase of the last word of the latest frame, per link
  int     last_frame_phase[8] = '{default: 0};

  // Lock offset read from STATUS, from which the PHY learns the phase of the
  // block counter, and the offset at which the PHY puts the header after
  // the next word reset. Bursts ended, per link.
  int     reported_offset[8] = '{default: -1};
  int     offset_target[8]   = '{default: -1};
  int     bursts_seen[8]     = '{default: 0};

  // Requests to the PHY models: a header error in the third frame after the
  // next bitslip burst, and rounds of 15 good headers and one bad after the
  // next word reset
  bit     confirm_miss_request[8]  = '{default: 1'b0};
  int     search_rounds_request[8] = '{default: 0};

  // A round of 15 good headers and a bad one after the next confirm miss,
  // and the BX of the last bad header that ended a round, per link
  bit     restart_round_request[8] = '{default: 1'b0};
  longint round_end_bx[8]          = '{default: -1};

  // Block word of the word sent at the last word edge, per link, as the
  // search labels it (-1 until the block counter's phase is known)
  int     sent_block_word[8] = '{default: -1};

  // Frames that end in a 1, so that the offset just below the header's
  // sees 2'b11 in every frame and must never survive the search
  bit     tail_set[8] = '{default: 1'b0};

  // A second 2'b10 in every full-rate frame, this many bits behind the
  // header's first bit (-1 for none), so that the search has two candidates
  // that match every frame
  int     decoy_position[8] = '{default: -1};

  // Rate at the start of the run, and the turn of lock phases over the links
  bit initial_half = 1'b0;
  int phase_rotation = 0;

  function automatic span_t make_span(longint first, longint last);
    span_t span;
    span.first = first;
    span.last  = last;
    return span;
  endfunction

  function automatic bit in_spans(span_t spans[$], longint bx);
    foreach (spans[i])
      if (bx >= spans[i].first && bx <= spans[i].last)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void allow_invalid(int link, longint first, longint last);
    may_invalid[link].push_back(make_span(first, last));
  endfunction

  function automatic void forbid_valid(int link, longint first, longint last);
    must_invalid[link].push_back(make_span(first, last));
  endfunction

  // Sum of a link's decode results over the frames of a BX range
  function automatic int count_codewords(int link, bit uncorrectable, longint first, longint last);
    int total;
    total = 0;
    for (longint bx = first; bx <= last; bx++)
      if (frame_at[link].exists(bx))
        total += uncorrectable ? $countones(frame_at[link][bx].uncorrectable)
                               : $countones(frame_at[link][bx].corrected);
    return total;
  endfunction

  function automatic int count_header_errors(int link, longint first, longint last);
    int total;
    total = 0;
    for (longint bx = first; bx <= last; bx++)
      if (frame_at[link].exists(bx) && !frame_at[link][bx].header_ok)
        total++;
    return total;
  endfunction

  // =========================================================================
  // Configuration as written through the ring
  // =========================================================================

  // A value applies from until_ps on. Between from_ps and until_ps either the
  // old or the new one may be in use. Logs 0 to 7 are the links' latencies,
  // 8 to 11 the partitions' LINK_CTRL and 12 the top's BUSY_LEVEL.
  typedef struct {
    int     log;
    longint from_ps;
    longint until_ps;
    int     value;
  } setting_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int BUSY_LEVEL_DEFAULT = 916;
  localparam int CONTROL_LOG = 8;
  localparam int BUSY_LOG    = 12;

  setting_t settings[$];
  int       default_latency[8] = '{default: 0};
  int       default_control[4] = '{default: 0};

  function automatic void setting_change(int log, longint from_ps, longint until_ps, int value);
    setting_t change;
    change.log      = log;
    change.from_ps  = from_ps;
    change.until_ps = until_ps;
    change.value    = value;
    settings.push_back(change);
  endfunction

  // Values not known yet read as -1
  function automatic void init_settings();
    settings = {};
    for (int log = 0; log < BUSY_LOG; log++)
      setting_change(log, 0, 0, -1);
    setting_change(BUSY_LOG, 0, 0, BUSY_LEVEL_DEFAULT);
  endfunction

  function automatic void setting_default(int log, int value);
    foreach (settings[i])
      if (settings[i].log == log) begin
        settings[i].value = value;
        break;
      end
  endfunction

  function automatic void setting_settle(int log, longint until_ps);
    for (int i = settings.size() - 1; i >= 0; i--)
      if (settings[i].log == log && settings[i].until_ps == NEVER) begin
        settings[i].until_ps = until_ps;
        break;
      end
  endfunction

  // Values that may be in use at some time of a span
  function automatic void setting_candidates(int log, longint first_ps, longint last_ps,
                                             output int values[$]);
    bit first;
    first  = 1'b1;
    values = {};
    foreach (settings[i]) begin
      if (settings[i].log != log)
        continue;
      if (first || first_ps >= settings[i].until_ps)
        values = '{settings[i].value};
      else if (last_ps >= settings[i].from_ps)
        values.push_back(settings[i].value);
      first = 1'b0;
    end
  endfunction

  function automatic int setting_now(int log);
    int value;
    foreach (settings[i])
      if (settings[i].log == log)
        value = settings[i].value;
    return value;
  endfunction

  function automatic bit setting_steady(int log, longint time_ps);
    int values[$];
    setting_candidates(log, time_ps, time_ps, values);
    return values.size() == 1;
  endfunction

  // Called by the ring master for every write it sends and sees return
  function automatic void note_write(int hop, int address, logic [31:0] data, longint sent_ps);
    int value;
    if (hop >= 1 && hop <= 4) begin
      if (address == 8'h02 || address == 8'h03) begin
        value = int'(data[8:0]);
        if (value > 500)
          value = 500;
        setting_change(2 * (hop - 1) + address - 2, sent_ps, NEVER, value);
      end else if (address == 8'h01) begin
        setting_change(CONTROL_LOG + hop - 1, sent_ps, NEVER, int'(data[7:0]));
      end
    end else if (hop == 0 && address == 8'h01) begin
      setting_change(BUSY_LOG, sent_ps, NEVER, int'(data[9:0]));
    end
  endfunction

  function automatic void note_write_done(int hop, int address, longint done_ps);
    if (hop >= 1 && hop <= 4) begin
      if (address == 8'h02 || address == 8'h03)
        setting_settle(2 * (hop - 1) + address - 2, done_ps + US_PS);
      else if (address == 8'h01)
        setting_settle(CONTROL_LOG + hop - 1, done_ps + US_PS);
    end else if (hop == 0 && address == 8'h01) begin
      setting_settle(BUSY_LOG, done_ps + US_PS);
    end
  endfunction

  // A ring reset returns every setting to its default within 1 us of its end.
  function automatic void note_ring_reset(longint reset_ps);
    for (int link = 0; link < 8; link++)
      setting_change(link, reset_ps, NEVER, default_latency[link]);
    for (int pair = 0; pair < 4; pair++)
      setting_change(CONTROL_LOG + pair, reset_ps, NEVER, default_control[pair]);
    setting_change(BUSY_LOG, reset_ps, NEVER, BUSY_LEVEL_DEFAULT);
  endfunction

  function automatic void note_ring_release(longint release_ps);
    for (int log = 0; log <= BUSY_LOG; log++)
      setting_settle(log, release_ps + US_PS);
  endfunction

  // =========================================================================
  // Fast commands and L1As
  // =========================================================================

  typedef struct {
    int     number;
    longint bx;
    bit     loss_allowed;
    bit     drop_allowed;
    bit     flushed;
  } l1a_record_t;

  logic [31:0] fc_word_at[longint];
  bit          fc_taken_at[longint];
  l1a_record_t l1a_pending[$];           // taken L1As whose event has not arrived, in order
  longint      l1a_bx_list[$];           // BX of every taken L1A, for the accepted rule
  int          l1a_taken = 0;
  int          l1a_last_number = -1;
  int          next_number = 0;

  // BX numbers count from the last BC0, and a transmit reset makes them unknown
  typedef struct {
    longint bx;
    bit     bc0;
  } bx_reference_t;

  bx_reference_t bx_references[$];

  function automatic void note_bx_reference(longint bx, bit bc0);
    bx_reference_t reference;
    reference.bx  = bx;
    reference.bc0 = bc0;
    bx_references.push_back(reference);
  endfunction

  // -1 where the BX number is not known
  function automatic int bx_number_of(longint bx);
    for (int i = bx_references.size() - 1; i >= 0; i--)
      if (bx_references[i].bx <= bx)
        return bx_references[i].bc0 ? int'(12'(bx - bx_references[i].bx)) : -1;
    return -1;
  endfunction

  // Source settings
  bit     l1a_enable = 1'b0;
  int     l1a_percent = 0;
  int     l1a_period = 0;                // one L1A every l1a_period BX if set
  int     busy_allowance = 3;
  int     over_burst = 0;                // L1As to send beyond the rule, one per BX
  bit     request_bc0 = 1'b0;
  bit     request_ec0 = 1'b0;
  logic [31:0] forced_word[longint];
  int     busy_run = 0;                  // BX in a row with fc_busy high

  // L1As taken from here on may lose their event to a core reset
  bit     drop_window = 1'b0;

  // A core reset empties the capture queue, builder, derandomizer and
  // stream, so no L1A pending as it falls may build an event.
  function automatic void flush_pending();
    foreach (l1a_pending[i]) begin
      l1a_pending[i].drop_allowed = 1'b1;
      l1a_pending[i].flushed      = 1'b1;
    end
  endfunction

  // Words around a transmit reset carry no L1A, BC0 or EC0
  bit     quiet_words = 1'b0;

  // Words sent without their strobe, which carry no command either
  bit     strobe_dropped[longint];

  // fc_busy against the derandomizer fill that the stream implies
  bit     busy_check_enable = 1'b0;

  // =========================================================================
  // Readout
  // =========================================================================

  int     ready_percent = 100;
  int     words_transferred = 0;
  int     events_received = 0;
  longint last_cycles[$];                // sink cycle count at every ro_last
  int     lost_seen = 0;                 // L1A numbers skipped as lost
  bit     lost_flag_free = 1'b0;         // next event may carry the lost flag either way

  // bx_count origin per transmit-reset epoch. The power-up origin is learned
  // from the first valid entry, because only its value mod 8 is visible.
  // After a transmit reset, bx_count restarts at 0 in the BX in which the
  // domain leaves reset.
  longint count_start[$]   = '{-64'sd1000000};
  longint count_origin[$]  = '{0};
  bit     count_known[$]   = '{1'b0};

  function automatic int count_epoch(longint bx);
    for (int i = count_start.size() - 1; i > 0; i--)
      if (bx >= count_start[i])
        return i;
    return 0;
  endfunction

  function automatic void new_count_epoch(longint first_bx, longint origin_bx);
    count_start.push_back(first_bx);
    count_origin.push_back(origin_bx);
    count_known.push_back(1'b1);
  endfunction

  // =========================================================================
  // Register ring requests
  // =========================================================================

  typedef struct {
    int          id;
    bit          write;
    int          hop;
    int          address;
    logic [31:0] data;
    bit          raw;
  } ring_request_t;

  ring_request_t ring_queue[$];
  int            ring_next_id = 0;
  int            ring_outstanding = 0;
  bit            ring_done[int];
  logic [31:0]   ring_read_data[int];

  // Reads carry junk in their data bytes, which the addressed node replaces
  function automatic int ring_post(bit write, int hop, int address, logic [31:0] data);
    ring_request_t request;
    request.id      = ring_next_id++;
    request.write   = write;
    request.hop     = hop;
    request.address = address;
    request.data    = write ? data : random32();
    request.raw     = 1'b0;
    ring_queue.push_back(request);
    ring_outstanding++;
    return request.id;
  endfunction

  // A packet that must never come back, sent as the next one
  function automatic void ring_post_raw(bit write, int hop, int address, logic [31:0] data);
    ring_request_t request;
    request.id      = -1;
    request.write   = write;
    request.hop     = hop;
    request.address = address;
    request.data    = data;
    request.raw     = 1'b1;
    ring_queue.push_front(request);
  endfunction

  function automatic bit known_register(int hop, int address);
    return hop == 0 ? address <= 8'h06 : address <= 8'h0E;
  endfunction

  // =========================================================================
  // Entry expectation
  // =========================================================================

  typedef enum int {EXPECT_VALID, EXPECT_EITHER, EXPECT_INVALID} expectation_t;

  // An entry is written 2 or 3 BX after its own BX and read 4 BX after the L1A.
  function automatic expectation_t entry_expectation(int link, longint source_bx, longint l1a_bx);
    if (in_spans(must_invalid[link], source_bx))
      return EXPECT_INVALID;
    foreach (core_restarts[i])
      if (l1a_bx + 4 > core_restarts[i].first && source_bx <= core_restarts[i].last)
        return EXPECT_INVALID;
    foreach (invalidations[i])
      if (source_bx + 3 < invalidations[i].first && l1a_bx + 4 > invalidations[i].last)
        return EXPECT_INVALID;
    if (!frame_at[link].exists(source_bx) || frame_at[link][source_bx].count != 1)
      return EXPECT_INVALID;
    if (in_spans(may_invalid[link], source_bx))
      return EXPECT_EITHER;
    foreach (invalidations[i])
      if (source_bx + 2 <= invalidations[i].last && l1a_bx + 4 >= invalidations[i].first)
        return EXPECT_EITHER;
    return EXPECT_VALID;
  endfunction

  function automatic void invalidate(longint first, longint last);
    invalidations.push_back(make_span(first, last));
  endfunction

  function automatic entry_t expected_entry(int link, longint source_bx);
    frame_record_t frame;
    frame = frame_at[link][source_bx];
    return make_entry(1'b1, frame.half, !frame.header_ok, frame.corrected, frame.uncorrectable,
                      9'(source_bx - count_origin[count_epoch(source_bx)]), frame.payload);
  endfunction

  function automatic string describe_entry(entry_t entry);
    if (entry == '0)
      return "invalid";
    if (entry[112])
      return $sformatf("valid half hdr_err=%0d corr=%03b uncorr=%03b bx%%8=%0d link=%0d seq=%0d",
                       entry[111], entry[110:108], entry[107:105], entry[104:102],
                       entry[41:39], entry[38:23]);
    return $sformatf("valid full hdr_err=%0d corr=%03b uncorr=%03b bx%%8=%0d link=%0d seq=%0d",
                     entry[111], entry[110:108], entry[107:105], entry[104:102],
                     entry[97:95], entry[94:79]);
  endfunction

  // =========================================================================
  // Event check
  // =========================================================================

  // L1As, by BX, whose events must show every link invalid
  bit void_event_at[longint];

  function automatic bit near_rate_toggle(longint bx, longint lead, longint lag);
    foreach (rate_toggle_bx[i])
      if (bx >= rate_toggle_bx[i] - lead && bx <= rate_toggle_bx[i] + lag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit rate_at(longint bx);
    bit half;
    half = initial_half;
    foreach (rate_toggle_bx[i])
      if (bx >= rate_toggle_bx[i])
        half = !half;
    return half;
  endfunction

  function automatic logic [127:0] check_link(int link, int number, longint l1a_bx,
                                              entry_t observed);
    int           latencies[$];
    longint       source_bx;
    expectation_t expectation;
    entry_t       expected;
    string        reason;
    bit           matched;
    int           epoch;

    // the latency in use is taken between the L1A and its read slot
    setting_candidates(link, bx_start_ps(l1a_bx), bx_start_ps(l1a_bx + 5), latencies);
    matched = 1'b0;
    reason  = "";
    foreach (latencies[i]) begin
      if (latencies[i] < 0) begin
        reason = "latency not known";
        continue;
      end
      source_bx   = l1a_bx - latencies[i];
      expectation = entry_expectation(link, source_bx, l1a_bx);
      if (observed == '0) begin
        if (expectation != EXPECT_VALID)
          matched = 1'b1;
        else
          reason = $sformatf("invalid entry for BX %0d (latency %0d), expected %s", source_bx,
                             latencies[i], describe_entry(expected_entry(link, source_bx)));
      end else if (expectation == EXPECT_INVALID) begin
        reason = $sformatf("valid entry for BX %0d (latency %0d) where none can be: %s",
                           source_bx, latencies[i], describe_entry(observed));
      end else begin
        epoch = count_epoch(source_bx);
        if (!count_known[epoch] && source_bx >= count_start[epoch] + 4) begin
          count_origin[epoch] = source_bx - longint'(observed[104:102]);
          count_known[epoch]  = 1'b1;
        end
        expected = expected_entry(link, source_bx);
        if (observed == expected) begin
          matched = 1'b1;
          phase_seen[frame_at[link][source_bx].phase % 4] = 1'b1;
        end else begin
          reason = $sformatf("BX %0d (latency %0d): got %s, expected %s", source_bx, latencies[i],
                             describe_entry(observed), describe_entry(expected));
        end
      end
      if (matched)
        break;
    end
    if (matched)
      check_pass("entries");
    else
      check_fail("entries", $sformatf("event %0d (L1A BX %0d) link %0d, latency %p: %s", number,
                                      l1a_bx, link, latencies, reason));
    return entry_to_rd_data(observed);
  endfunction

  function automatic bit same_words(logic [63:0] a[18], logic [63:0] b[18]);
    for (int w = 0; w < 18; w++)
      if (a[w] !== b[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_event(logic [63:0] words[18]);
    int           number;
    l1a_record_t  l1a;
    entry_t       observed;
    logic [127:0] rd_data[8];
    logic [63:0]  expected[18];
    bit           half_options[$];
    bit           lost_options[$];
    bit           skipped_lost;
    bit           skipped_drop;
    bit           matched;
    int           bx_number;
    int           index;

    number = int'(words[0][55:32]);
    check("events", words[0][63:56] == 8'hA5 && words[17][63:56] == 8'h5A &&
                    words[17][55:32] == words[0][55:32],
          $sformatf("event %0d: marks %h/%h, trailer number %0d", number, words[0][63:56],
                    words[17][63:56], words[17][55:32]));
    events_received++;

    // every L1A skipped on the way must have been one that may be lost
    index = -1;
    foreach (l1a_pending[i])
      if (l1a_pending[i].number == number) begin
        index = i;
        break;
      end
    if (index < 0) begin
      check_fail("l1a", $sformatf("event %0d matches no pending L1A", number));
      return;
    end
    if (l1a_pending[index].flushed) begin
      check_fail("l1a", $sformatf("event %0d (L1A BX %0d) built after a core reset flushed it",
                                  number, l1a_pending[index].bx));
      return;
    end
    skipped_lost = 1'b0;
    skipped_drop = 1'b0;
    for (int i = 0; i < index; i++) begin
      if (l1a_pending[i].loss_allowed) begin
        skipped_lost = 1'b1;
        lost_seen++;
      end else if (l1a_pending[i].drop_allowed) begin
        skipped_drop |= !l1a_pending[i].flushed;
      end else begin
        check_fail("l1a", $sformatf("event %0d (L1A BX %0d) missing before event %0d",
                                    l1a_pending[i].number, l1a_pending[i].bx, number));
      end
    end
    check_pass("l1a");
    l1a = l1a_pending[index];
    repeat (index + 1)
      void'(l1a_pending.pop_front());

    // link entries
    for (int link = 0; link < 8; link++) begin
      observed = {words[1 + 2 * link][56:0], words[2 + 2 * link][56:0]};
      rd_data[link] = check_link(link, number, l1a.bx, observed);
    end

    if (void_event_at.exists(l1a.bx))
      check("events", words[0][19:12] == 8'h00,
            $sformatf("event %0d (L1A BX %0d) has valid links %b, expected none", number,
                      l1a.bx, words[0][19:12]));

    // header flags and the whole event
    bx_number = bx_number_of(l1a.bx);
    if (bx_number < 0)
      bx_number = int'(words[0][31:20]);
    half_options = '{rate_at(l1a.bx)};
    if (near_rate_toggle(l1a.bx, 40, 24))
      half_options.push_back(!rate_at(l1a.bx));
    if (skipped_lost)
      lost_options = '{1'b1};
    else if (skipped_drop || lost_flag_free)
      lost_options = '{1'b0, 1'b1};
    else
      lost_options = '{1'b0};
    lost_flag_free = 1'b0;

    matched = 1'b0;
    foreach (half_options[h])
      foreach (lost_options[l]) begin
        build_event(24'(number), 12'(bx_number), half_options[h], lost_options[l], rd_data,
                    expected);
        if (same_words(expected, words))
          matched = 1'b1;
      end
    if (matched) begin
      check_pass("events");
    end else begin
      build_event(24'(number), 12'(bx_number), half_options[0], lost_options[0], rd_data,
                  expected);
      for (int w = 0; w < 18; w++)
        if (expected[w] != words[w]) begin
          check_fail("events", $sformatf("event %0d (L1A BX %0d) word %0d: got %h, expected %h",
                                         number, l1a.bx, w, words[w], expected[w]));
          break;
        end
    end
  endfunction

  // L1As left without an event once the stream has drained
  function automatic void check_all_delivered();
    foreach (l1a_pending[i]) begin
      if (l1a_pending[i].loss_allowed)
        lost_seen++;
      else if (!l1a_pending[i].drop_allowed)
        check_fail("l1a", $sformatf("no event for L1A %0d (BX %0d)", l1a_pending[i].number,
                                    l1a_pending[i].bx));
    end
    check_pass("l1a");
    l1a_pending = {};
  endfunction

  // =========================================================================
  // Summary
  // =========================================================================

  // Pads to a width, on the right for a negative width
  function automatic string align(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < (width < 0 ? -width : width))
      padded = width < 0 ? {padded, " "} : {" ", padded};
    return padded;
  endfunction

  function automatic bit summary();
    int checks;
    int errors;
    bit missing;
    missing = 1'b0;
    foreach (group_order[i]) begin
      checks = group_checks.exists(group_order[i]) ? group_checks[group_order[i]] : 0;
      errors = group_errors.exists(group_order[i]) ? group_errors[group_order[i]] : 0;
      if (checks > 0)
        $display("CHECK %s %s checks %s errors", align(group_order[i], -10),
                 align($sformatf("%0d", checks), 7), align($sformatf("%0d", errors), 5));
    end
    foreach (required_groups[i])
      if (!group_checks.exists(required_groups[i])) begin
        $display("ERROR check group %s made no check", required_groups[i]);
        missing = 1'b1;
      end
    return total_errors == 0 && !missing;
  endfunction

endpackage
