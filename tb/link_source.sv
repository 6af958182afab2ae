// ===========================================================================
// link_source.sv : front end and PHY serializer of one uplink
// ===========================================================================

`timescale 1ns/1ps

module link_source #(
  parameter int LINK = 0
) (
  input  logic        clk_160,
  input  logic        clk_80,
  input  logic        rst_word_n,
  input  logic        bitslip,
  output logic [31:0] word
);

  import daq_model_pkg::*;
  import bench_pkg::*;

  typedef struct {
    longint        last_bit;
    frame_record_t record;
  } queued_frame_t;

  typedef struct {
    longint first_bit;
    bit     good;
    bit     half;
  } header_t;

  bit            line[$];
  queued_frame_t queued[$];
  longint        produced;
  longint        consumed;
  logic [57:0]   scrambler;
  logic [57:0]   descrambler;
  int            frame_number;
  int            header_run;
  longint        edges;
  longint        slip_due[$];
  bit            slip_seen;

  header_t       headers[$];
  longint        fault_at[$];
  longint        restart_at[$];
  int            good_headers;
  bit            last_half;
  bit            previous_half;
  int            header_position;
  int            slip_run;
  int            slip_expected;
  longint        confirm_edge;
  longint        release_edge;
  longint        header_edge;
  int            block_phase;
  bit            block_phase_known;

  // ==========================================================================
  // Front end
  // ==========================================================================

  function automatic bit top_slot(bit half, int codeword, int position);
    return codeword == 1 && position == (half ? 7 : 10);
  endfunction

  function automatic int codeword_length(bit half, int codeword);
    if (half)
      return 8;
    return codeword == 2 ? 10 : 11;
  endfunction

  // One error goes into every codeword. The slot that holds the shortening
  // zeros only takes errors in its two transmitted bits.
  function automatic frame_t add_correctable(bit half, frame_t clean);
    frame_t       frame;
    int           position;
    logic [3:0]   error;
    logic [57:0]  state;
    payload_t     payload;
    bit           header_ok;
    logic [2:0]   corrected;
    logic [2:0]   uncorrectable;
    for (int attempt = 0; attempt < 20; attempt++) begin
      frame = clean;
      for (int codeword = 0; codeword < (half ? 2 : 3); codeword++) begin
        position = random_range(0, codeword_length(half, codeword) - 1);
        error    = top_slot(half, codeword, position) ? 4'(random_range(1, 3))
                                                      : 4'(random_range(1, 15));
        frame    = uplink_inject_symbol_error(half, frame, codeword, position, error);
      end
      state = descrambler;
      uplink_decode(half, frame, state, payload, header_ok, corrected, uncorrectable);
      if (corrected == (half ? 3'b011 : 3'b111) && uncorrectable == '0)
        return frame;
    end
    return clean;
  endfunction

  // Two symbols of one codeword, kept only if the decoder flags it
  function automatic frame_t add_uncorrectable(bit half, frame_t clean);
    frame_t       frame;
    int           codeword;
    int           first;
    int           second;
    logic [57:0]  state;
    payload_t     payload;
    bit           header_ok;
    logic [2:0]   corrected;
    logic [2:0]   uncorrectable;
    for (int attempt = 0; attempt < 50; attempt++) begin
      codeword = random_range(0, half ? 1 : 2);
      first    = random_range(0, codeword_length(half, codeword) - 2);
      second   = random_range(first + 1, codeword_length(half, codeword) - 1);
      frame    = uplink_inject_symbol_error(half, clean, codeword, first, 4'(random_range(1, 3)));
      frame    = uplink_inject_symbol_error(half, frame, codeword, second, 4'(random_range(1, 3)));
      state    = descrambler;
      uplink_decode(half, frame, state, payload, header_ok, corrected, uncorrectable);
      if (uncorrectable[codeword] && corrected == '0)
        return frame;
    end
    return clean;
  endfunction

  // Random user bits around the link number and the frame count
  function automatic payload_t make_payload(bit half);
    payload_t payload;
    payload = payload_t'(random_bits());
    if (half) begin
      payload[101:46] = '0;
      payload[41:39]  = 3'(LINK);
      payload[38:23]  = 16'(frame_number);
    end else begin
      payload[97:95]  = 3'(LINK);
      payload[94:79]  = 16'(frame_number);
    end
    return payload;
  endfunction

  function automatic bit decoy_placed(bit half, frame_t frame);
    if (half || decoy_position[LINK] < 0)
      return 1'b1;
    return frame[127 - decoy_position[LINK] -: 2] == 2'b10;
  endfunction

  function automatic void make_frame();
    bit            half;
    payload_t      payload;
    frame_t        frame;
    fault_t        fault;
    frame_record_t record;
    queued_frame_t entry;
    logic [57:0]   scrambler_before;
    int            bits;
    int            idle;

    // The last bit is parity, and the decoy lies in the scrambled payload, so
    // a frame that must end in 1 or carry the decoy is drawn again
    half             = phy_half;
    scrambler_before = scrambler;
    payload          = make_payload(half);
    frame            = uplink_encode(half, payload, scrambler);
    while ((tail_set[LINK] && !frame[0]) || !decoy_placed(half, frame)) begin
      scrambler = scrambler_before;
      payload   = make_payload(half);
      frame     = uplink_encode(half, payload, scrambler);
    end

    // faults
    fault = fault_plan[LINK].size() > 0 ? fault_plan[LINK].pop_front() : fault_default[LINK];
    record.restart   = 1'b0;
    record.round_end = 1'b0;
    while (fault_at.size() > 0 && fault_at[0] < produced)
      void'(fault_at.pop_front());
    while (restart_at.size() > 0 && restart_at[0] < produced)
      void'(restart_at.pop_front());
    if (fault_at.size() > 0 && fault_at[0] == produced) begin
      void'(fault_at.pop_front());
      fault            = FAULT_HEADER;
      record.round_end = 1'b1;
    end
    if (restart_at.size() > 0 && restart_at[0] == produced) begin
      void'(restart_at.pop_front());
      fault          = FAULT_HEADER;
      record.restart = 1'b1;
    end
    case (fault)
      FAULT_CORRECTABLE:   frame = add_correctable(half, frame);
      FAULT_UNCORRECTABLE: frame = add_uncorrectable(half, frame);
      FAULT_HEADER: begin
        if (half)
          frame[63:62] = frame[63:62] ^ 2'(random_range(1, 3));
        else
          frame[127:126] = frame[127:126] ^ 2'(random_range(1, 3));
      end
      default: ;
    endcase
    header_run = fault == FAULT_HEADER ? header_run + 1 : 0;

    // the receiver's view, with its own descrambler history
    record.half       = half;
    record.fault      = fault;
    record.header_run = header_run;
    record.phase      = 0;
    record.count      = 1;
    uplink_decode(half, frame, descrambler, record.payload, record.header_ok, record.corrected,
                  record.uncorrectable);

    // The front end sends a few idle bits while it changes rate, which
    // moves the header to a new bit position.
    bits = half ? 64 : 128;
    if (half != previous_half && outputs_judged) begin
      idle = random_range(4, 28);
      repeat (idle)
        line.push_back(1'(random_range(0, 1)));
      produced += idle;
    end
    previous_half = half;
    headers.push_back('{produced, fault != FAULT_HEADER, half});
    for (int b = bits - 1; b >= 0; b--)
      line.push_back(frame[b]);
    produced += bits;
    entry.last_bit = produced - 1;
    entry.record   = record;
    queued.push_back(entry);
    frame_number++;
  endfunction

  function automatic bit take_bit();
    while (line.size() == 0)
      make_frame();
    consumed++;
    return line.pop_front();
  endfunction

  // ==========================================================================
  // PHY
  // ==========================================================================

  function automatic int frame_bits();
    return phy_half ? 64 : 128;
  endfunction

  // First bit of the first header at or after a line position
  function automatic longint next_header(longint position);
    foreach (headers[i])
      if (headers[i].first_bit >= position)
        return headers[i].first_bit;
    return produced + ((position > produced) ? (position - produced + frame_bits() - 1) /
                                                frame_bits() * frame_bits() : 0);
  endfunction

  // Word position of the candidate that the search locks on: the header's,
  // or the decoy's where it lies at a lower offset of the block
  function automatic int lock_position();
    int header_offset;
    int decoy_offset;
    if (phy_half || decoy_position[LINK] < 0 || !block_phase_known)
      return header_position;
    header_offset = 32 * int'(((header_edge - release_edge - block_phase) % 4 + 4) % 4) +
                    header_position;
    decoy_offset  = (header_offset + decoy_position[LINK]) % 128;
    return decoy_offset < header_offset ? decoy_offset % 32 : header_position;
  endfunction

  // Drops bits so that the header moves to a new position in the word
  function automatic void misalign();
    int target;
    int drop;
    target = random_range(4, 31);
    drop   = ((header_position - target) % 32 + 32) % 32;
    if (drop == 0)
      drop = 32 - target;
    repeat (drop)
      void'(take_bit());
  endfunction

  // Drops bits so that the next header lies at a given offset of the block,
  // with the block counter restarted at the first edge after the release.
  function automatic void place_header(int target);
    longint distance;
    int     word_index;
    distance   = next_header(consumed) - consumed;
    word_index = (block_phase + target / 32) % 4;
    repeat (((distance - target % 32 - 32 * word_index) % 128 + 128) % 128)
      void'(take_bit());
  endfunction

  task automatic launch();
    logic [31:0]   value;
    longint        bx;
    int            phase;
    frame_record_t record;
    header_t       header;
    longint        word_start;
    longint        first;

    bx    = bx_now();
    phase = phy_half ? phase_now(2) : phase_now(4);
    edges++;
    if (!rst_word_n)
      release_edge = edges + 1;

    // block counter phase from a reported offset, counted from the release
    if (reported_offset[LINK] >= 0) begin
      block_phase           = int'(((header_edge - release_edge - reported_offset[LINK] / 32)
                                     % 4 + 4) % 4);
      block_phase_known     = 1'b1;
      reported_offset[LINK] = -1;
    end
    sent_block_word[LINK] = block_phase_known ? int'(((edges - release_edge - block_phase) % 4 + 4)
                                                     % 4) : -1;

    // A burst starts only after 16 good headers in a row, and its length is
    // the bit position in the word of the header, or of the decoy that the
    // search takes instead.
    if (slip_seen && outputs_judged) begin
      if (slip_run == 0) begin
        check("lock", good_headers >= LOCK_HEADERS,
              $sformatf("link %0d: bitslip after only %0d consecutive good headers", LINK,
                        good_headers));
        slip_expected = lock_position();
      end
      slip_run++;
      slip_due.push_back(edges + 4);
    end else if (slip_run > 0) begin
      check("lock", slip_run == slip_expected,
            $sformatf("link %0d: bitslip high for %0d word cycles, header at bit %0d", LINK,
                      slip_run, slip_expected));
      last_slips[LINK]    = slip_run;
      last_burst_bx[LINK] = bx;
      confirm_edge        = edges + 3;
      slip_run            = 0;
      bursts_seen[LINK]++;
    end

    // bitslip moves the word boundary one bit later and loses that bit
    while (slip_due.size() > 0 && slip_due[0] <= edges) begin
      void'(slip_due.pop_front());
      void'(take_bit());
    end

    // The first header after the last slip has taken effect opens the
    // confirm frames. The third one gets a header error when asked, and a
    // round may follow the restart that it causes.
    if (edges == confirm_edge && confirm_miss_request[LINK]) begin
      confirm_miss_request[LINK] = 1'b0;
      restart_at.push_back(next_header(consumed) + 2 * frame_bits());
      if (restart_round_request[LINK]) begin
        restart_round_request[LINK] = 1'b0;
        fault_at.push_back(restart_at[$] + LOCK_HEADERS * frame_bits());
      end
    end

    if (edges == release_edge && offset_target[LINK] >= 0 && block_phase_known) begin
      place_header(offset_target[LINK]);
      offset_target[LINK] = -1;
    end

    word_start = consumed;
    for (int b = 31; b >= 0; b--)
      value[b] = take_bit();

    // rounds of 15 good headers and a bad one, from the first header the
    // receiver can see after a word reset
    if (edges == release_edge && search_rounds_request[LINK] > 0) begin
      first = next_header(word_start);
      for (int round = 1; round <= search_rounds_request[LINK]; round++)
        fault_at.push_back(first + (16 * round - 1) * frame_bits());
      search_rounds_request[LINK] = 0;
    end

    // consecutive good headers since the last restart
    while (headers.size() > 0 && headers[0].first_bit < consumed) begin
      header = headers.pop_front();
      if (header.first_bit >= word_start) begin
        header_position = int'(header.first_bit - word_start);
        header_edge     = edges;
      end
      if (!rst_word_n || edges < release_edge) begin
        good_headers = 0;
      end else if (header.half != last_half) begin
        good_headers          = header.good ? 1 : 0;
        last_restart_bx[LINK] = bx;
      end else begin
        good_headers = header.good && header.first_bit >= word_start ? good_headers + 1 : 0;
      end
      last_half = header.half;
    end

    // frames whose last bit left with this word belong to this BX
    while (queued.size() > 0 && queued[0].last_bit < consumed) begin
      record       = queued[0].record;
      record.phase = phase;
      if (frame_at[LINK].exists(bx)) begin
        frame_at[LINK][bx].count++;
      end else begin
        frame_at[LINK][bx]     = record;
        last_frame_phase[LINK] = phase;
        if (record.fault == FAULT_HEADER && record.header_run == 4) begin
          forbid_valid(LINK, bx + 1, bx + 16);
          allow_invalid(LINK, bx, bx + RELOCK_BX);
          last_restart_bx[LINK] = bx;
        end
        if (record.restart) begin
          forbid_valid(LINK, bx, bx + LOCK_HEADERS);
          allow_invalid(LINK, bx - 1, bx + RELOCK_BX);
          last_restart_bx[LINK] = bx;
        end

        // the search needs 16 good headers after a round's bad one, and the
        // four confirm frames follow
        if (record.round_end) begin
          forbid_valid(LINK, bx, bx + LOCK_HEADERS + CONFIRM_HEADERS);
          allow_invalid(LINK, bx, bx + RELOCK_BX);
          round_end_bx[LINK] = bx;
        end
      end
      void'(queued.pop_front());
    end

    // a word launched just before the PHY stops must not outlive it
    #1;
    word = phy_stopped ? '0 : value;
  endtask

  // Skip whole bits so that the frame ends at the wanted word phase after
  // alignment, which spreads lock phases over the links.
  function automatic void start_stream(int lock_phase);
    int words_per_frame;
    int skip;
    words_per_frame = initial_half ? 2 : 4;
    skip = 32 * (((words_per_frame - 1 - lock_phase) % words_per_frame + words_per_frame)
                 % words_per_frame + words_per_frame) - random_range(1, 31);
    repeat (skip)
      void'(take_bit());
  endfunction

  initial begin
    word              = '0;
    produced          = 0;
    consumed          = 0;
    frame_number      = 0;
    header_run        = 0;
    edges             = 0;
    slip_seen         = 1'b0;
    good_headers      = 0;
    header_position   = 0;
    slip_run          = 0;
    slip_expected     = 0;
    confirm_edge      = -1;
    release_edge      = 0;
    header_edge       = 0;
    block_phase       = 0;
    block_phase_known = 1'b0;
    wait (sources_armed);
    last_half     = initial_half;
    previous_half = initial_half;
    scrambler     = 58'(random_bits());
    descrambler   = 58'(random_bits());
    start_stream((LINK + phase_rotation) % (initial_half ? 2 : 4));
  end

  // A stopped PHY sends zeros
  always @(posedge phy_stopped)
    word = '0;

  // The PHY retrains while the word domain is in reset, which leaves the
  // header at a new bit position. A pulse with no word edge inside it
  // releases the domain at the third edge after the fall, so the release
  // edge counts from the fall as well.
  always @(negedge rst_word_n) begin
    release_edge = edges + 2;
    if (outputs_judged) begin
      if (offset_target[LINK] < 0 || !block_phase_known)
        misalign();
      last_restart_bx[LINK] = bx_now();
    end
  end

  always @(negedge clk_160)
    if (!phy_half)
      slip_seen = bitslip;

  always @(negedge clk_80)
    if (phy_half)
      slip_seen = bitslip;

  always @(posedge clk_160)
    if (sources_armed && !phy_half)
      launch();

  always @(posedge clk_80)
    if (sources_armed && phy_half)
      launch();

endmodule
