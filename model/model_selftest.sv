// ===========================================================================
// model_selftest.sv : known-answer checks of the reference model
// ===========================================================================

`timescale 1ns/1ps

module model_selftest;
  import daq_model_pkg::*;

  int checks   = 0;
  int failures = 0;

  // =========================================================================
  // Reporting
  // =========================================================================

  function automatic void report(string name, bit ok, string detail);
    string padded;
    checks++;
    if (!ok) failures++;
    padded = name;
    while (padded.len() < 28)
      padded = {padded, " "};
    $display("%s  %s%s", ok ? "PASS" : "FAIL", padded, detail);
  endfunction

  function automatic string verdict(bit ok);
    if (ok) return "ok";
    return "wrong";
  endfunction

  // =========================================================================
  // Stimulus helpers
  // =========================================================================

  function automatic payload_t random_payload(bit half);
    payload_t value;
    value = payload_t'({$urandom, $urandom, $urandom, $urandom});
    if (half) value = payload_t'(value[HALF_Q_BITS-1:0]);
    return value;
  endfunction

  function automatic logic [57:0] random_uplink_state();
    return 58'({$urandom, $urandom});
  endfunction

  // Transmitted bits of one symbol (the shortening zeros are not sent).
  function automatic logic [3:0] symbol_mask(bit half, int codeword, int position);
    frame_t probe;
    probe = uplink_inject_symbol_error(half, '0, codeword, position, 4'hF);
    return uplink_get_symbol(half, probe, codeword, position);
  endfunction

  function automatic logic [3:0] random_error(logic [3:0] mask);
    logic [3:0] value;
    do value = 4'($urandom) & mask; while (value == 0);
    return value;
  endfunction

  // =========================================================================
  // CRC-32
  // =========================================================================

  task automatic check_crc_bytes();
    string       text;
    logic [31:0] crc;
    text = "123456789";
    crc  = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32_update_byte(crc, text[i]);
    crc = ~crc;
    report("crc32 check value", crc == 32'hCBF43926, $sformatf("\"123456789\" -> %08h", crc));
  endtask

  task automatic check_crc_words();
    logic [63:0] words[$];
    logic [31:0] by_bytes;
    logic [31:0] by_words;
    int          mismatches;
    bit          known;
    mismatches = 0;

    // "123456789abcdefg" as two words, first byte in [7:0]
    words = '{64'h3837363534333231, 64'h6766656463626139};
    known = (crc32_words(words) == 32'hA2CAAFFF);

    // random vectors of 1 to 17 words
    for (int length = 1; length <= 17; length++) begin
      for (int trial = 0; trial < 8; trial++) begin
        words.delete();
        for (int w = 0; w < length; w++)
          words.push_back({$urandom, $urandom});
        by_bytes = 32'hFFFFFFFF;
        foreach (words[w])
          for (int b = 0; b < 8; b++)
            by_bytes = crc32_update_byte(by_bytes, words[w][8*b +: 8]);
        by_bytes = ~by_bytes;
        by_words = crc32_words(words);
        if (by_bytes != by_words) mismatches++;
      end
    end
    report("crc32 words vs bytes", known && mismatches == 0,
           $sformatf("known vector %s, 136 random vectors, %0d mismatches",
                     verdict(known), mismatches));
  endtask

  // =========================================================================
  // Galois fields
  // =========================================================================

  task automatic check_gf16();
    logic [3:0] power;
    int         order;
    int         without_inverse;
    int         law_errors;
    bit         found;
    power = 4'b0001;
    order = 0;
    for (int k = 1; k <= 15; k++) begin
      power = gf16_mul(power, 4'b0010);
      if (power == 4'b0001 && order == 0) order = k;
    end

    without_inverse = 0;
    for (int a = 1; a < 16; a++) begin
      found = 1'b0;
      for (int b = 1; b < 16; b++)
        if (gf16_mul(4'(a), 4'(b)) == 4'b0001) found = 1'b1;
      if (!found) without_inverse++;
    end

    // commutative, distributive, zero
    law_errors = 0;
    for (int a = 0; a < 16; a++)
      for (int b = 0; b < 16; b++) begin
        if (gf16_mul(4'(a), 4'(b)) != gf16_mul(4'(b), 4'(a))) law_errors++;
        if (gf16_mul(4'(a), 4'(0)) != 0) law_errors++;
        for (int c = 0; c < 16; c++)
          if (gf16_mul(4'(a), 4'(b) ^ 4'(c)) != (gf16_mul(4'(a), 4'(b)) ^ gf16_mul(4'(a), 4'(c))))
            law_errors++;
      end
    report("gf16 table", order == 15 && power == 4'b0001 && without_inverse == 0 && law_errors == 0,
           $sformatf("alpha^15 = %b, order %0d, %0d without inverse, %0d law errors",
                     power, order, without_inverse, law_errors));
  endtask

  task automatic check_gf8();
    logic [2:0] power;
    int         order;
    int         without_inverse;
    int         law_errors;
    bit         found;
    power = 3'b001;
    order = 0;
    for (int k = 1; k <= 7; k++) begin
      power = gf8_mul(power, 3'b010);
      if (power == 3'b001 && order == 0) order = k;
    end

    without_inverse = 0;
    for (int a = 1; a < 8; a++) begin
      found = 1'b0;
      for (int b = 1; b < 8; b++)
        if (gf8_mul(3'(a), 3'(b)) == 3'b001) found = 1'b1;
      if (!found) without_inverse++;
    end

    law_errors = 0;
    for (int a = 0; a < 8; a++)
      for (int b = 0; b < 8; b++) begin
        if (gf8_mul(3'(a), 3'(b)) != gf8_mul(3'(b), 3'(a))) law_errors++;
        for (int c = 0; c < 8; c++)
          if (gf8_mul(3'(a), 3'(b) ^ 3'(c)) != (gf8_mul(3'(a), 3'(b)) ^ gf8_mul(3'(a), 3'(c))))
            law_errors++;
      end
    report("gf8 table", order == 7 && power == 3'b001 && without_inverse == 0 && law_errors == 0,
           $sformatf("alpha^7 = %b, order %0d, %0d without inverse, %0d law errors",
                     power, order, without_inverse, law_errors));
  endtask

  // =========================================================================
  // Uplink RS(15,13)
  // =========================================================================

  task automatic check_rs_single(bit half, int frames);
    logic [57:0] state;
    logic [57:0] start_state;
    logic [57:0] receiver;
    payload_t    payload;
    payload_t    received;
    frame_t      frame;
    frame_t      damaged;
    bit          header_ok;
    logic [2:0]  corrected;
    logic [2:0]  uncorrectable;
    int          trials;
    int          wrong;
    state  = random_uplink_state();
    trials = 0;
    wrong  = 0;

    for (int f = 0; f < frames; f++) begin
      payload = random_payload(half);
      start_state  = state;
      frame   = uplink_encode(half, payload, state);

      // clean frame
      receiver = start_state;
      uplink_decode(half, frame, receiver, received, header_ok, corrected, uncorrectable);
      if (received != payload || !header_ok || corrected != 0 || uncorrectable != 0 || receiver != state)
        wrong++;

      // one symbol error at every position of every codeword
      for (int codeword = 0; codeword < uplink_codewords(half); codeword++) begin
        for (int position = 0; position < uplink_length(half, codeword); position++) begin
          damaged  = uplink_inject_symbol_error(half, frame, codeword, position,
                                                random_error(symbol_mask(half, codeword, position)));
          receiver = start_state;
          uplink_decode(half, damaged, receiver, received, header_ok, corrected, uncorrectable);
          trials++;
          if (damaged == frame || received != payload || !header_ok ||
              corrected != (3'b001 << codeword) || uncorrectable != 0)
            wrong++;
        end
      end
    end
    report($sformatf("rs single error %s", half ? "half" : "full"), wrong == 0,
           $sformatf("%0d frames, %0d single-symbol errors, %0d wrong", frames, trials, wrong));
  endtask

  // Every pair of positions with every pair of nonzero values, in one codeword.
  task automatic check_rs_double(bit half);
    logic [57:0] state;
    logic [57:0] receiver;
    payload_t    payload;
    payload_t    reference;
    payload_t    received;
    frame_t      frame;
    frame_t      damaged;
    bit          header_ok;
    logic [2:0]  corrected;
    logic [2:0]  uncorrectable;
    logic [3:0]  mask1;
    logic [3:0]  mask2;
    int          trials;
    int          clean;
    int          miscorrected;
    int          miscorrected_intact;
    int          flagged;
    int          spill;
    state               = random_uplink_state();
    payload             = random_payload(half);
    frame               = uplink_encode(half, payload, state);
    trials              = 0;
    clean               = 0;
    miscorrected        = 0;
    miscorrected_intact = 0;
    flagged             = 0;
    spill               = 0;

    // Decoding starts from a zero state, so compare against the clean frame decoded alike.
    receiver = 58'(0);
    uplink_decode(half, frame, receiver, reference, header_ok, corrected, uncorrectable);

    for (int codeword = 0; codeword < uplink_codewords(half); codeword++)
      for (int first = 0; first < uplink_length(half, codeword); first++)
        for (int second = first + 1; second < uplink_length(half, codeword); second++) begin
          mask1 = symbol_mask(half, codeword, first);
          mask2 = symbol_mask(half, codeword, second);
          for (int value1 = 1; value1 < 16; value1++) begin
            if ((4'(value1) & ~mask1) != 0) continue;
            for (int value2 = 1; value2 < 16; value2++) begin
              if ((4'(value2) & ~mask2) != 0) continue;
              damaged  = uplink_inject_symbol_error(half, frame, codeword, first, 4'(value1));
              damaged  = uplink_inject_symbol_error(half, damaged, codeword, second, 4'(value2));
              receiver = 58'(0);
              uplink_decode(half, damaged, receiver, received, header_ok, corrected, uncorrectable);
              trials++;
              if (((corrected | uncorrectable) & ~(3'b001 << codeword)) != 0) spill++;
              if (corrected[codeword] && uncorrectable[codeword]) spill++;
              if (!corrected[codeword] && !uncorrectable[codeword]) clean++;
              if (uncorrectable[codeword]) flagged++;
              if (corrected[codeword]) begin
                miscorrected++;
                if (received == reference) miscorrected_intact++;
              end
            end
          end
        end
    report($sformatf("rs double error %s", half ? "half" : "full"), clean == 0 && spill == 0 && flagged > 0,
           $sformatf("%0d patterns: %0d reported clean, %0d flagged uncorrectable, %0d miscorrected (%0d with intact payload)",
                     trials, clean, flagged, miscorrected, miscorrected_intact));
  endtask

  // Errors e*alpha in p0 and e in p1 leave S1 = 0 and S2 /= 0.
  task automatic check_rs_uncorrectable(bit half);
    logic [57:0] state;
    logic [57:0] start_state;
    logic [57:0] receiver;
    payload_t    payload;
    payload_t    received;
    frame_t      frame;
    frame_t      damaged;
    bit          header_ok;
    logic [2:0]  corrected;
    logic [2:0]  uncorrectable;
    logic [3:0]  value;
    int          wrong;
    state = random_uplink_state();
    wrong = 0;

    for (int trial = 0; trial < 15; trial++) begin
      payload = random_payload(half);
      start_state  = state;
      frame   = uplink_encode(half, payload, state);
      for (int codeword = 0; codeword < uplink_codewords(half); codeword++) begin
        value    = 4'(trial + 1);
        damaged  = uplink_inject_symbol_error(half, frame, codeword, 0, gf16_mul(value, 4'b0010));
        damaged  = uplink_inject_symbol_error(half, damaged, codeword, 1, value);
        receiver = start_state;
        uplink_decode(half, damaged, receiver, received, header_ok, corrected, uncorrectable);
        if (uncorrectable != (3'b001 << codeword) || corrected != 0 || received != payload)
          wrong++;
      end
    end
    report($sformatf("rs uncorrectable flag %s", half ? "half" : "full"), wrong == 0,
           $sformatf("15 values per codeword in p0 and p1, %0d wrong (flag, or payload not passed on)",
                     wrong));
  endtask

  // =========================================================================
  // Downlink RS(7,5)
  // =========================================================================

  function automatic logic [2:0] power8(int exponent);
    logic [2:0] value;
    value = 3'b001;
    for (int i = 0; i < exponent; i++)
      value = gf8_mul(value, 3'b010);
    return value;
  endfunction

  // Syndromes {S2, S1} of downlink codeword k.
  function automatic logic [5:0] downlink_syndromes(logic [63:0] frame, int codeword);
    logic [2:0] symbol;
    logic [2:0] syndrome1;
    logic [2:0] syndrome2;
    syndrome1 = '0;
    syndrome2 = '0;
    for (int position = 0; position < 5; position++) begin
      if (position < 2) symbol = frame[3*(4*position + codeword) +: 3];
      else              symbol = frame[24 + 3*(4*(position - 2) + codeword) +: 3];
      syndrome1 ^= gf8_mul(symbol, power8(position));
      syndrome2 ^= gf8_mul(symbol, power8(2 * position));
    end
    return {syndrome2, syndrome1};
  endfunction

  task automatic check_downlink();
    logic [35:0] state;
    logic [35:0] receiver;
    logic [63:0] frame;
    logic [63:0] damaged;
    logic [31:0] fc_word;
    logic [1:0]  ic;
    logic [1:0]  ec;
    logic [35:0] data;
    logic        line_bit;
    int          nonzero;
    int          undetected;
    int          wrong_data;
    int          wrong_header;
    int          frames;
    bit          known;
    frames       = 200;
    nonzero      = 0;
    undetected   = 0;
    wrong_data   = 0;
    wrong_header = 0;

    // known answer: fc word 1 from a zero state
    state = '0;
    frame = downlink_encode(32'h1, 2'b00, 2'b00, state);
    known = (frame == 64'h9000_0000_0100_6003);

    state    = 36'({$urandom, $urandom});
    receiver = state;
    for (int f = 0; f < frames; f++) begin
      fc_word = $urandom;
      ic      = 2'($urandom);
      ec      = 2'($urandom);
      frame   = downlink_encode(fc_word, ic, ec, state);
      if (frame[63:60] != 4'b1001) wrong_header++;

      // syndromes of the clean frame, then of one damaged symbol
      for (int codeword = 0; codeword < 4; codeword++) begin
        if (downlink_syndromes(frame, codeword) != 0) nonzero++;
        damaged = frame;
        damaged[24 + 3*(4*(f % 3) + codeword) +: 3] ^= 3'(1 + f % 7);
        if (downlink_syndromes(damaged, codeword) == 0) undetected++;
      end

      // descramble
      for (int t = 0; t < 36; t++) begin
        line_bit = frame[59-t];
        data[35-t] = line_bit ^ receiver[24] ^ receiver[35];
        receiver = {receiver[34:0], line_bit};
      end
      if (data != {ic, ec, fc_word}) wrong_data++;
    end
    report("rs(7,5) downlink", known && nonzero == 0 && undetected == 0 && wrong_header == 0 && wrong_data == 0,
           $sformatf("known frame %s, %0d frames x 4 codewords: %0d nonzero syndromes, %0d damaged undetected, %0d bad headers, %0d bad data",
                     verdict(known), frames, nonzero, undetected, wrong_header, wrong_data));
  endtask

  // =========================================================================
  // Scrambler and descrambler
  // =========================================================================

  // Receiver starts from a wrong state, and every frame that starts after
  // the first 58 bits is exact (frame 1 at full rate, frame 2 at half).
  task automatic check_scrambler_round_trip(bit half);
    logic [57:0] transmitter;
    logic [57:0] receiver;
    payload_t    payload;
    payload_t    received;
    frame_t      frame;
    bit          header_ok;
    logic [2:0]  corrected;
    logic [2:0]  uncorrectable;
    int          wrong;
    int          first_exact;
    first_exact = (58 + uplink_q_bits(half) - 1) / uplink_q_bits(half);
    transmitter = random_uplink_state();
    receiver    = ~transmitter;
    wrong       = 0;

    for (int f = 0; f < 100; f++) begin
      payload = random_payload(half);
      frame   = uplink_encode(half, payload, transmitter);
      uplink_decode(half, frame, receiver, received, header_ok, corrected, uncorrectable);
      if (f < first_exact) continue;
      if (received != payload || corrected != 0 || uncorrectable != 0) wrong++;
    end
    report($sformatf("scrambler round trip %s", half ? "half" : "full"), wrong == 0 && receiver == transmitter,
           $sformatf("%0d frames from frame %0d on, %0d wrong", 100 - first_exact, first_exact, wrong));
  endtask

  // Output bits from a wrong state differ only among the first 58 bits.
  task automatic check_descrambler_resync();
    logic [57:0] transmitter;
    logic [57:0] start_state;
    logic [57:0] receiver;
    payload_t    payload;
    payload_t    received;
    payload_t    difference;
    frame_t      frame;
    bit          header_ok;
    logic [2:0]  corrected;
    logic [2:0]  uncorrectable;
    int          late_errors;
    int          early_errors;
    bit          newest_bit;
    bit          half_ok;
    late_errors  = 0;
    early_errors = 0;

    // full rate: 102-bit frames, bits 58 to 101 of the stream must be right
    for (int trial = 0; trial < 50; trial++) begin
      transmitter = random_uplink_state();
      receiver    = random_uplink_state();
      payload     = random_payload(1'b0);
      frame       = uplink_encode(1'b0, payload, transmitter);
      uplink_decode(1'b0, frame, receiver, received, header_ok, corrected, uncorrectable);
      difference = received ^ payload;
      if (difference[43:0] != 0) late_errors++;
      if (difference[101:44] != 0) early_errors++;
    end

    // One wrong newest bit (q at t-1) shows up at stream bits 38 and 57 only.
    transmitter = random_uplink_state();
    start_state      = transmitter;
    payload     = random_payload(1'b0);
    frame       = uplink_encode(1'b0, payload, transmitter);
    receiver    = start_state ^ 58'd1;
    uplink_decode(1'b0, frame, receiver, received, header_ok, corrected, uncorrectable);
    newest_bit  = ((received ^ payload) == ((payload_t'(1) << (101 - 38)) | (payload_t'(1) << (101 - 57))));

    // half rate: 46-bit frames, the first 12 bits of the second frame are lost
    half_ok = 1'b1;
    for (int trial = 0; trial < 50; trial++) begin
      transmitter = random_uplink_state();
      receiver    = random_uplink_state();
      payload     = random_payload(1'b1);
      frame       = uplink_encode(1'b1, payload, transmitter);
      uplink_decode(1'b1, frame, receiver, received, header_ok, corrected, uncorrectable);
      payload     = random_payload(1'b1);
      frame       = uplink_encode(1'b1, payload, transmitter);
      uplink_decode(1'b1, frame, receiver, received, header_ok, corrected, uncorrectable);
      difference = received ^ payload;
      if (difference[33:0] != 0) half_ok = 1'b0;
      payload     = random_payload(1'b1);
      frame       = uplink_encode(1'b1, payload, transmitter);
      uplink_decode(1'b1, frame, receiver, received, header_ok, corrected, uncorrectable);
      if (received != payload) half_ok = 1'b0;
    end
    report("descrambler resync 58 bits", late_errors == 0 && early_errors > 0 && newest_bit && half_ok,
           $sformatf("full: %0d of 50 wrong after bit 58, %0d with early errors; newest-bit case %s; half: %s",
                     late_errors, early_errors, verdict(newest_bit), verdict(half_ok)));
  endtask

  // Full, half, full again on one continuous stream.
  task automatic check_rate_change();
    logic [57:0] transmitter;
    logic [57:0] receiver;
    payload_t    payload;
    payload_t    received;
    frame_t      frame;
    bit          header_ok;
    bit          half;
    logic [2:0]  corrected;
    logic [2:0]  uncorrectable;
    int          wrong;
    int          frames;
    transmitter = random_uplink_state();
    receiver    = random_uplink_state();
    wrong       = 0;
    frames      = 0;

    for (int f = 0; f < 60; f++) begin
      half    = (f >= 20 && f < 40);
      payload = random_payload(half);
      frame   = uplink_encode(half, payload, transmitter);
      uplink_decode(half, frame, receiver, received, header_ok, corrected, uncorrectable);
      if (f == 0) continue;
      frames++;
      if (received != payload || !header_ok) wrong++;
    end
    report("scrambler rate change", wrong == 0,
           $sformatf("20 full, 20 half, 20 full frames, %0d checked, %0d wrong", frames, wrong));
  endtask

  // =========================================================================
  // SEC-DED
  // =========================================================================

  task automatic check_secded();
    logic [56:0] data;
    logic [56:0] decoded;
    logic [63:0] code;
    bit          corrected;
    bit          uncorrectable;
    int          singles;
    int          single_wrong;
    int          doubles;
    int          double_wrong;
    int          clean_wrong;
    bit          layout;
    singles      = 0;
    single_wrong = 0;
    doubles      = 0;
    double_wrong = 0;
    clean_wrong  = 0;

    // positions of data bit 0 (3) and data bit 56 (63)
    layout = (secded_encode(57'd1) == 64'h8000_0000_0000_0007) &&
             (secded_encode(57'd1 << 56) == 64'hC000_0000_8000_808B);
    report("secded zero and layout", secded_encode('0) == 64'h0 && layout,
           $sformatf("code(0) = %016h, code(1) = %016h", secded_encode('0), secded_encode(57'd1)));

    for (int trial = 0; trial < 16; trial++) begin
      data = 57'({$urandom, $urandom});
      code = secded_encode(data);
      secded_decode(code, decoded, corrected, uncorrectable);
      if (decoded != data || corrected || uncorrectable) clean_wrong++;

      for (int i = 0; i < 64; i++) begin
        secded_decode(code ^ (64'd1 << i), decoded, corrected, uncorrectable);
        singles++;
        if (decoded != data || !corrected || uncorrectable) single_wrong++;
      end

      if (trial >= 4) continue;
      for (int i = 0; i < 64; i++)
        for (int j = i + 1; j < 64; j++) begin
          secded_decode(code ^ (64'd1 << i) ^ (64'd1 << j), decoded, corrected, uncorrectable);
          doubles++;
          if (corrected || !uncorrectable) double_wrong++;
        end
    end
    report("secded single errors", single_wrong == 0 && clean_wrong == 0,
           $sformatf("16 words, %0d single-bit errors, %0d wrong, %0d clean words wrong",
                     singles, single_wrong, clean_wrong));
    report("secded double errors", double_wrong == 0,
           $sformatf("4 words, %0d double-bit errors, %0d not flagged", doubles, double_wrong));
  endtask

  // =========================================================================
  // Frame layout
  // =========================================================================

  task automatic check_frame_layout();
    logic [57:0] state;
    logic [35:0] downlink_state;
    frame_t      frame;
    frame_t      parity_only;
    logic [63:0] downlink;
    int          bad;
    bad = 0;

    // P = 1 from a zero state gives Q = 1: codeword 0, m0 = 1, p1 = alpha^5, p0 = alpha^3
    state = '0;
    frame = uplink_encode(1'b0, payload_t'(1), state);
    if (frame != 128'h8000_0000_0000_0000_0000_0000_0100_6008) bad++;
    state = '0;
    frame = uplink_encode(1'b1, payload_t'(1), state);
    if (frame != 128'h0000_0000_0000_0000_8000_0000_0001_0608) bad++;

    // P = 16 gives Q = 16: codeword 1, m0 = 1
    state = '0;
    frame = uplink_encode(1'b0, payload_t'(16), state);
    if (frame != 128'h8000_0000_0000_0000_0000_0000_1006_0080) bad++;

    // random frames: header, unused upper half, parity confined to the parity field
    for (int trial = 0; trial < 50; trial++) begin
      state = random_uplink_state();
      frame = uplink_encode(1'b0, random_payload(1'b0), state);
      if (frame[127:126] != 2'b10) bad++;
      parity_only = uplink_inject_symbol_error(1'b0, '0, trial % 3, trial % 2, 4'hF);
      if (parity_only[127:24] != 0 || $countones(parity_only) != 4) bad++;

      frame = uplink_encode(1'b1, random_payload(1'b1), state);
      if (frame[63:62] != 2'b10 || frame[127:64] != 0) bad++;
      parity_only = uplink_inject_symbol_error(1'b1, '0, trial % 2, trial % 2, 4'hF);
      if (parity_only[127:16] != 0 || $countones(parity_only) != 4) bad++;

      downlink_state = 36'({$urandom, $urandom});
      downlink = downlink_encode($urandom, 2'($urandom), 2'($urandom), downlink_state);
      if (downlink[63:60] != 4'b1001) bad++;
    end
    report("frame layout", bad == 0,
           $sformatf("3 known frames, 50 random frames per format, %0d wrong", bad));
  endtask

  // =========================================================================
  // Entry, event, ring and buffer
  // =========================================================================

  task automatic check_entry();
    payload_t      payload;
    entry_t        entry;
    logic [127:0]  rd_data;
    int            bad;
    bad     = 0;
    payload = random_payload(1'b0);

    entry = make_entry(1'b1, 1'b0, 1'b1, 3'b101, 3'b010, 9'h1F3, payload);
    if (entry != {1'b1, 1'b0, 1'b1, 3'b101, 3'b010, 3'b011, payload}) bad++;
    entry = make_entry(1'b1, 1'b1, 1'b0, 3'b001, 3'b000, 9'h004, payload);
    if (entry[101:46] != 0 || entry[45:0] != payload[45:0] || entry[113:102] != 12'b110_001_000_100) bad++;
    entry = make_entry(1'b0, 1'b1, 1'b1, 3'b111, 3'b111, 9'h1FF, payload);
    if (entry != 0) bad++;
    if (entry_to_rd_data(entry) != 0) bad++;

    entry   = make_entry(1'b1, 1'b0, 1'b0, 3'b000, 3'b000, 9'h0AA, payload);
    rd_data = entry_to_rd_data(entry);
    if (rd_data[63:0] != secded_encode(entry[113:57]) || rd_data[127:64] != secded_encode(entry[56:0])) bad++;
    report("entry layout", bad == 0, $sformatf("5 spot checks, %0d wrong", bad));
  endtask

  function automatic logic [31:0] crc_of_words(logic [63:0] words[18], int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++)
      for (int b = 0; b < 8; b++)
        crc = crc32_update_byte(crc, words[w][8*b +: 8]);
    return ~crc;
  endfunction

  task automatic check_event();
    entry_t       entries[8];
    logic [127:0] rd_data[8];
    logic [63:0]  words[18];
    logic [63:0]  expected_header;
    logic [56:0]  expected_data;
    int           bad;
    bad = 0;

    // event at full rate: link 1 at half rate, links 3 and 7 invalid,
    // one single error on link 2 word 1, one double error on link 5 word 0
    entries[0] = make_entry(1'b1, 1'b0, 1'b0, 3'b001, 3'b000, 9'h105, random_payload(1'b0));
    entries[1] = make_entry(1'b1, 1'b1, 1'b0, 3'b000, 3'b000, 9'h105, random_payload(1'b1));
    entries[2] = make_entry(1'b1, 1'b0, 1'b0, 3'b000, 3'b100, 9'h105, random_payload(1'b0));
    entries[3] = '0;
    entries[4] = make_entry(1'b1, 1'b0, 1'b1, 3'b000, 3'b000, 9'h105, random_payload(1'b0));
    entries[5] = make_entry(1'b1, 1'b0, 1'b0, 3'b010, 3'b000, 9'h105, random_payload(1'b0));
    entries[6] = make_entry(1'b1, 1'b0, 1'b0, 3'b000, 3'b000, 9'h105, random_payload(1'b0));
    entries[7] = '0;
    foreach (rd_data[link])
      rd_data[link] = entry_to_rd_data(entries[link]);
    rd_data[2][64 + 17] = ~rd_data[2][64 + 17];
    rd_data[5][3]       = ~rd_data[5][3];
    rd_data[5][40]      = ~rd_data[5][40];

    build_event(24'hC0FFEE, 12'hABC, 1'b0, 1'b1, rd_data, words);
    expected_header = {8'hA5, 24'hC0FFEE, 12'hABC, 8'b0111_0111, 1'b0, 1'b1, 1'b1, 1'b1, 8'h00};
    if (words[0] != expected_header) bad++;
    if (words[17] != {8'h5A, 24'hC0FFEE, crc_of_words(words, 17)}) bad++;
    for (int link = 0; link < 8; link++)
      for (int w = 0; w < 2; w++) begin
        expected_data = (w == 0) ? entries[link][113:57] : entries[link][56:0];
        if (words[1 + 2*link + w][63] != 1'(w) || words[1 + 2*link + w][62:60] != 3'(link) ||
            words[1 + 2*link + w][59] != 1'b0)
          bad++;
        if (link == 5 && w == 0) begin
          if (words[1 + 2*link + w][58:57] != 2'b10) bad++;
        end else begin
          if (words[1 + 2*link + w][56:0] != expected_data) bad++;
          if (words[1 + 2*link + w][58:57] != ((link == 2 && w == 1) ? 2'b01 : 2'b00)) bad++;
        end
      end

    // event at half rate: links 0, 3 and 6 invalid, no errors
    foreach (entries[link]) begin
      entries[link] = make_entry(link % 3 != 0, 1'b1, 1'b0, 3'b000, 3'b000, 9'h003, random_payload(1'b1));
      rd_data[link] = entry_to_rd_data(entries[link]);
    end
    build_event(24'h000001, 12'h000, 1'b1, 1'b0, rd_data, words);
    expected_header = {8'hA5, 24'h000001, 12'h000, 8'b1011_0110, 1'b1, 1'b0, 1'b0, 1'b0, 8'h00};
    if (words[0] != expected_header) bad++;
    if (words[17] != {8'h5A, 24'h000001, crc_of_words(words, 17)}) bad++;
    for (int link = 0; link < 8; link++)
      if (words[1 + 2*link] != {1'b0, 3'(link), 3'b000, entries[link][113:57]} ||
          words[2 + 2*link] != {1'b1, 3'(link), 3'b000, entries[link][56:0]})
        bad++;

    // a full-rate link in a half-rate event is a rate mix
    entries[4] = make_entry(1'b1, 1'b0, 1'b0, 3'b000, 3'b000, 9'h003, random_payload(1'b0));
    rd_data[4] = entry_to_rd_data(entries[4]);
    build_event(24'h000002, 12'h001, 1'b1, 1'b0, rd_data, words);
    if (words[0][10] != 1'b1 || words[0][8] != 1'b0) bad++;
    report("build_event", bad == 0, $sformatf("3 events, %0d wrong fields", bad));
  endtask

  task automatic check_ring();
    logic [7:0] bytes[7];
    bit         ok;
    ring_packet(1'b1, 3'd3, 8'h02, 32'h1234_5678, bytes);
    ok = (bytes[0] == 8'hB0 && bytes[1] == 8'h02 && bytes[2] == 8'h78 && bytes[3] == 8'h56 &&
          bytes[4] == 8'h34 && bytes[5] == 8'h12 && bytes[6] == 8'h00);
    ring_packet(1'b0, 3'd0, 8'h0E, 32'h0, bytes);
    ok &= (bytes[0] == 8'h00 && bytes[1] == 8'h0E && bytes[6] == 8'h00);
    report("ring packet", ok, "write hop 3 and read hop 0");
  endtask

  task automatic check_link_buffer();
    link_buffer buffer;
    entry_t     stored[int];
    int         bad;
    buffer = new();
    bad    = 0;
    for (int bx = 0; bx < 700; bx++) begin
      stored[bx] = make_entry(1'b1, 1'b0, 1'b0, 3'b000, 3'b000, 9'(bx), random_payload(1'b0));
      buffer.write(bx, stored[bx]);
    end
    if (buffer.read(650, 0)   != entry_to_rd_data(stored[650])) bad++;
    if (buffer.read(650, 37)  != entry_to_rd_data(stored[613])) bad++;
    if (buffer.read(650, 500) != entry_to_rd_data(stored[150])) bad++;
    if (buffer.read(650, 511) != entry_to_rd_data(stored[150])) bad++;
    if (buffer.read(900, 0)   != 0) bad++;
    buffer.invalidate();
    if (buffer.read(650, 37)  != 0) bad++;
    report("link buffer", bad == 0, $sformatf("6 reads, %0d wrong", bad));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    check_crc_bytes();
    check_crc_words();
    check_gf16();
    check_gf8();
    check_rs_single(1'b0, 20);
    check_rs_single(1'b1, 20);
    check_rs_double(1'b0);
    check_rs_double(1'b1);
    check_rs_uncorrectable(1'b0);
    check_rs_uncorrectable(1'b1);
    check_downlink();
    check_scrambler_round_trip(1'b0);
    check_scrambler_round_trip(1'b1);
    check_descrambler_resync();
    check_rate_change();
    check_secded();
    check_frame_layout();
    check_entry();
    check_event();
    check_ring();
    check_link_buffer();

    if (failures == 0) begin
      $display("MODEL PASS (%0d checks)", checks);
      $finish;
    end else begin
      $display("MODEL FAIL (%0d of %0d checks)", failures, checks);
      $fatal(1, "model self-test failed");
    end
  end

endmodule
