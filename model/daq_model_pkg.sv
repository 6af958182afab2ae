// ===========================================================================
// daq_model_pkg.sv : transaction-level reference model of the receiver
// ===========================================================================

`timescale 1ns/1ps

package daq_model_pkg;

  typedef logic [127:0] frame_t;
  typedef logic [101:0] payload_t;
  typedef logic [113:0] entry_t;

  localparam int         FULL_Q_BITS     = 102;
  localparam int         HALF_Q_BITS     = 46;
  localparam int         MAX_LATENCY     = 500;
  localparam logic [1:0] UPLINK_HEADER   = 2'b10;
  localparam logic [3:0] DOWNLINK_HEADER = 4'b1001;

  // The interface functions carry Verilator's no_inline_task, so that each
  // call stays one C++ call. Inlined into unrolled loops, the self-test alone
  // took over three minutes and 16 GB to verilate.

  // =========================================================================
  // GF(16) and GF(8)
  // =========================================================================

  function automatic logic [3:0] gf16_mul(logic [3:0] a, logic [3:0] b);
    /*verilator no_inline_task*/
    logic [3:0] product;
    logic [3:0] term;
    product = '0;
    term    = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) product ^= term;
      term = {term[2:0], 1'b0} ^ (term[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  function automatic logic [2:0] gf8_mul(logic [2:0] a, logic [2:0] b);
    /*verilator no_inline_task*/
    logic [2:0] product;
    logic [2:0] term;
    product = '0;
    term    = a;
    for (int i = 0; i < 3; i++) begin
      if (b[i]) product ^= term;
      term = {term[1:0], 1'b0} ^ (term[2] ? 3'b011 : 3'b000);
    end
    return product;
  endfunction

  function automatic logic [3:0] gf16_pow(int exponent);
    logic [3:0] value;
    value = 4'b0001;
    for (int i = 0; i < ((exponent % 15) + 15) % 15; i++)
      value = gf16_mul(value, 4'b0010);
    return value;
  endfunction

  // Returns -1 for the zero element.
  function automatic int gf16_log(logic [3:0] value);
    logic [3:0] power;
    power = 4'b0001;
    for (int i = 0; i < 15; i++) begin
      if (power == value) return i;
      power = gf16_mul(power, 4'b0010);
    end
    return -1;
  endfunction

  function automatic logic [3:0] gf16_inv(logic [3:0] value);
    int exponent;
    exponent = gf16_log(value);
    return (exponent < 0) ? 4'b0000 : gf16_pow(15 - exponent);
  endfunction

  function automatic logic [2:0] gf8_pow(int exponent);
    logic [2:0] value;
    value = 3'b001;
    for (int i = 0; i < ((exponent % 7) + 7) % 7; i++)
      value = gf8_mul(value, 3'b010);
    return value;
  endfunction

  // =========================================================================
  // SEC-DED (64,57)
  // =========================================================================

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    /*verilator no_inline_task*/
    logic [63:0] code;
    logic [5:0]  syndrome;
    int          next;
    code     = '0;
    syndrome = '0;
    next     = 0;

    // data into non-power-of-two positions
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position-1] = data[next];
        if (data[next]) syndrome ^= 6'(position);
        next++;
      end
    end

    // Hamming and overall parity
    for (int i = 0; i < 6; i++)
      code[(1 << i) - 1] = syndrome[i];
    code[63] = ^code[62:0];
    return code;
  endfunction

  function automatic void secded_decode(input logic [63:0] code, output logic [56:0] data,
                                        output bit corrected, output bit uncorrectable);
    /*verilator no_inline_task*/
    logic [63:0] fixed;
    logic [5:0]  syndrome;
    logic        overall;
    int          next;
    syndrome = '0;
    for (int position = 1; position < 64; position++)
      if (code[position-1]) syndrome ^= 6'(position);
    overall = ^code;

    fixed          = code;
    corrected      = 1'b0;
    uncorrectable  = 1'b0;
    if (overall) begin
      corrected = 1'b1;
      if (syndrome == 0) fixed[63] = ~fixed[63];
      else               fixed[syndrome-1] = ~fixed[syndrome-1];
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end

    // data out of non-power-of-two positions
    next = 0;
    data = '0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = fixed[position-1];
        next++;
      end
    end
  endfunction

  // =========================================================================
  // CRC-32
  // =========================================================================

  function automatic logic [31:0] crc32_update_byte(logic [31:0] crc, logic [7:0] data);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [31:0] crc32_words(logic [63:0] words[$]);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (words[w])
      for (int b = 0; b < 8; b++)
        crc = crc32_update_byte(crc, words[w][8*b +: 8]);
    return ~crc;
  endfunction

  // =========================================================================
  // Uplink RS(15,13) interleaving
  // =========================================================================

  function automatic int uplink_codewords(bit half);
    return half ? 2 : 3;
  endfunction

  function automatic int uplink_q_bits(bit half);
    return half ? HALF_Q_BITS : FULL_Q_BITS;
  endfunction

  // Data slots of D = {2'b00, Q}: 26 at full rate, 12 at half.
  function automatic int uplink_data_slots(bit half);
    return (uplink_q_bits(half) + 2) / 4;
  endfunction

  function automatic int uplink_data_symbols(bit half, int codeword);
    int count;
    count = 0;
    for (int slot = codeword; slot < uplink_data_slots(half); slot += uplink_codewords(half))
      count++;
    return count;
  endfunction

  // Codeword length n, parity included.
  function automatic int uplink_length(bit half, int codeword);
    return uplink_data_symbols(half, codeword) + 2;
  endfunction

  // Frame bit of bit 0 of a symbol at position c(x) of a codeword.
  function automatic int uplink_symbol_base(bit half, int codeword, int position);
    int slot;
    if (position < 2) begin
      slot = position * uplink_codewords(half) + codeword;
      return 4 * slot;
    end
    slot = (position - 2) * uplink_codewords(half) + codeword;
    return 8 * uplink_codewords(half) + 4 * slot;
  endfunction

  // Top bit of the Q field, above which nothing of D is sent.
  function automatic int uplink_q_top(bit half);
    return 8 * uplink_codewords(half) + uplink_q_bits(half) - 1;
  endfunction

  function automatic logic [3:0] uplink_get_symbol(bit half, frame_t frame, int codeword, int position);
    logic [3:0] symbol;
    int         base;
    base   = uplink_symbol_base(half, codeword, position);
    symbol = '0;
    for (int b = 0; b < 4; b++)
      if (base + b <= uplink_q_top(half)) symbol[b] = frame[base + b];
    return symbol;
  endfunction

  // Bits above the Q field are the shortening zeros and are dropped.
  function automatic frame_t uplink_put_symbol(bit half, frame_t frame, int codeword, int position,
                                               logic [3:0] symbol);
    frame_t result;
    int     base;
    result = frame;
    base   = uplink_symbol_base(half, codeword, position);
    for (int b = 0; b < 4; b++)
      if (base + b <= uplink_q_top(half)) result[base + b] = symbol[b];
    return result;
  endfunction

  // =========================================================================
  // Uplink encode
  // =========================================================================

  function automatic frame_t uplink_encode(input bit half, input payload_t payload,
                                           inout logic [57:0] scrambler_state);
    /*verilator no_inline_task*/
    frame_t     frame;
    int         width;
    logic       line_bit;
    logic [3:0] feedback;
    logic [3:0] parity1;
    logic [3:0] parity0;
    logic [3:0] generator1;
    logic [3:0] generator0;
    width      = uplink_q_bits(half);
    frame      = '0;
    generator1 = gf16_pow(5);
    generator0 = gf16_pow(3);

    // header
    frame[uplink_q_top(half) + 2 -: 2] = UPLINK_HEADER;

    // scramble P into Q
    for (int t = 0; t < width; t++) begin
      line_bit = payload[width-1-t] ^ scrambler_state[38] ^ scrambler_state[57];
      frame[uplink_q_top(half) - t] = line_bit;
      scrambler_state = {scrambler_state[56:0], line_bit};
    end

    // parity per codeword
    for (int codeword = 0; codeword < uplink_codewords(half); codeword++) begin
      parity1 = '0;
      parity0 = '0;
      for (int j = uplink_data_symbols(half, codeword) - 1; j >= 0; j--) begin
        feedback = uplink_get_symbol(half, frame, codeword, j + 2) ^ parity1;
        parity1  = parity0 ^ gf16_mul(feedback, generator1);
        parity0  = gf16_mul(feedback, generator0);
      end
      frame = uplink_put_symbol(half, frame, codeword, 1, parity1);
      frame = uplink_put_symbol(half, frame, codeword, 0, parity0);
    end
    return frame;
  endfunction

  // =========================================================================
  // Uplink decode
  // =========================================================================

  function automatic void uplink_decode(input bit half, input frame_t frame,
                                        inout logic [57:0] descrambler_state,
                                        output payload_t payload, output bit header_ok,
                                        output logic [2:0] corrected,
                                        output logic [2:0] uncorrectable);
    /*verilator no_inline_task*/
    frame_t     fixed;
    int         width;
    int         length;
    int         position;
    logic [3:0] symbol;
    logic [3:0] syndrome1;
    logic [3:0] syndrome2;
    logic [3:0] value;
    logic       line_bit;
    width         = uplink_q_bits(half);
    fixed         = frame;
    corrected     = '0;
    uncorrectable = '0;
    header_ok     = (frame[uplink_q_top(half) + 2 -: 2] == UPLINK_HEADER);

    for (int codeword = 0; codeword < uplink_codewords(half); codeword++) begin
      length = uplink_length(half, codeword);

      // syndromes
      syndrome1 = '0;
      syndrome2 = '0;
      for (int p = 0; p < length; p++) begin
        symbol    = uplink_get_symbol(half, frame, codeword, p);
        syndrome1 ^= gf16_mul(symbol, gf16_pow(p));
        syndrome2 ^= gf16_mul(symbol, gf16_pow(2 * p));
      end

      // locate and correct
      if (syndrome1 != 0 && syndrome2 != 0) begin
        position = ((gf16_log(syndrome2) - gf16_log(syndrome1)) % 15 + 15) % 15;
        value    = gf16_mul(gf16_mul(syndrome1, syndrome1), gf16_inv(syndrome2));
        if (position < length) begin
          symbol = uplink_get_symbol(half, fixed, codeword, position);
          fixed  = uplink_put_symbol(half, fixed, codeword, position, symbol ^ value);
          corrected[codeword] = 1'b1;
        end else begin
          uncorrectable[codeword] = 1'b1;
        end
      end else if (syndrome1 != 0 || syndrome2 != 0) begin
        uncorrectable[codeword] = 1'b1;
      end
    end

    // descramble the corrected Q
    payload = '0;
    for (int t = 0; t < width; t++) begin
      line_bit = fixed[uplink_q_top(half) - t];
      payload[width-1-t] = line_bit ^ descrambler_state[38] ^ descrambler_state[57];
      descrambler_state = {descrambler_state[56:0], line_bit};
    end
  endfunction

  function automatic frame_t uplink_inject_symbol_error(input bit half, input frame_t frame,
                                                        input int codeword, input int position,
                                                        input logic [3:0] error);
    /*verilator no_inline_task*/
    logic [3:0] symbol;
    if (codeword < 0 || codeword >= uplink_codewords(half)) return frame;
    if (position < 0 || position >= uplink_length(half, codeword)) return frame;
    symbol = uplink_get_symbol(half, frame, codeword, position);
    return uplink_put_symbol(half, frame, codeword, position, symbol ^ error);
  endfunction

  // =========================================================================
  // Latency buffer entry
  // =========================================================================

  function automatic entry_t make_entry(bit valid, bit half, bit header_error, logic [2:0] corrected,
                                        logic [2:0] uncorrectable, logic [8:0] address,
                                        payload_t payload);
    /*verilator no_inline_task*/
    payload_t data;
    if (!valid) return '0;
    data = half ? payload_t'(payload[HALF_Q_BITS-1:0]) : payload;
    return {valid, half, header_error, corrected, uncorrectable, address[2:0], data};
  endfunction

  function automatic logic [127:0] entry_to_rd_data(entry_t entry);
    /*verilator no_inline_task*/
    return {secded_encode(entry[56:0]), secded_encode(entry[113:57])};
  endfunction

  // =========================================================================
  // Event
  // =========================================================================

  function automatic void build_event(input logic [23:0] event_number, input logic [11:0] bx_number,
                                      input bit half, input bit lost,
                                      input logic [127:0] rd_data[8],
                                      output logic [63:0] words[18]);
    /*verilator no_inline_task*/
    logic [63:0] covered[$];
    logic [63:0] code;
    logic [56:0] data;
    bit          single_error;
    bit          double_error;
    logic [7:0]  valid;
    bit          mix;
    bit          any_uncorrectable;
    valid             = '0;
    mix               = 1'b0;
    any_uncorrectable = 1'b0;

    // link words
    for (int link = 0; link < 8; link++) begin
      for (int w = 0; w < 2; w++) begin
        code = (w == 0) ? rd_data[link][63:0] : rd_data[link][127:64];
        secded_decode(code, data, single_error, double_error);
        words[1 + 2*link + w] = {1'(w), 3'(link), 1'b0, double_error, single_error, data};
        any_uncorrectable |= double_error;
        if (w == 0) begin
          valid[link] = data[56];
          if (data[56] && data[55] != half) mix = 1'b1;
        end
      end
    end

    // header and trailer
    words[0] = {8'hA5, event_number, bx_number, valid, half, mix, lost, any_uncorrectable, 8'h00};
    for (int w = 0; w < 17; w++)
      covered.push_back(words[w]);
    words[17] = {8'h5A, event_number, crc32_words(covered)};
  endfunction

  // =========================================================================
  // Downlink
  // =========================================================================

  function automatic logic [63:0] downlink_encode(input logic [31:0] fc_word, input logic [1:0] ic,
                                                  input logic [1:0] ec,
                                                  inout logic [35:0] scrambler_state);
    /*verilator no_inline_task*/
    logic [35:0] data;
    logic [35:0] scrambled;
    logic [23:0] parity;
    logic        line_bit;
    logic [2:0]  feedback;
    logic [2:0]  parity1;
    logic [2:0]  parity0;
    data   = {ic, ec, fc_word};
    parity = '0;

    // scramble
    for (int t = 0; t < 36; t++) begin
      line_bit = data[35-t] ^ scrambler_state[24] ^ scrambler_state[35];
      scrambled[35-t] = line_bit;
      scrambler_state = {scrambler_state[34:0], line_bit};
    end

    // four RS(7,5) codewords over the scrambled field
    for (int codeword = 0; codeword < 4; codeword++) begin
      parity1 = '0;
      parity0 = '0;
      for (int j = 2; j >= 0; j--) begin
        feedback = scrambled[3*(4*j + codeword) +: 3] ^ parity1;
        parity1  = parity0 ^ gf8_mul(feedback, gf8_pow(4));
        parity0  = gf8_mul(feedback, gf8_pow(3));
      end
      parity[3*codeword +: 3]       = parity0;
      parity[3*(4 + codeword) +: 3] = parity1;
    end
    return {DOWNLINK_HEADER, scrambled, parity};
  endfunction

  // =========================================================================
  // Register ring
  // =========================================================================

  function automatic void ring_packet(input bit write, input logic [2:0] hop,
                                      input logic [7:0] address, input logic [31:0] data,
                                      output logic [7:0] bytes[7]);
    /*verilator no_inline_task*/
    bytes[0] = {write, hop, 4'b0000};
    bytes[1] = address;
    for (int b = 0; b < 4; b++)
      bytes[2 + b] = data[8*b +: 8];
    bytes[6] = 8'h00;
  endfunction

  // =========================================================================
  // Latency buffer of one link
  // =========================================================================

  // Entries are keyed by an absolute BX index kept by the testbench, not by
  // bx_count, so that the 512-entry wrap never aliases in the model.
  class link_buffer;
    entry_t entries[int];

    function void write(int bx, entry_t entry);
      entries[bx] = entry;
    endfunction

    // core reset, rate change or break in bx_count
    function void invalidate();
      entries.delete();
    endfunction

    function entry_t entry_for(int l1a_bx, int latency);
      int source;
      source = l1a_bx - ((latency > MAX_LATENCY) ? MAX_LATENCY : latency);
      return entries.exists(source) ? entries[source] : entry_t'(0);
    endfunction

    function logic [127:0] read(int l1a_bx, int latency);
      return entry_to_rd_data(entry_for(l1a_bx, latency));
    endfunction
  endclass

endpackage
