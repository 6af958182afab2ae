// ===========================================================================
// link_source.sv : front end and PHY serializer of one uplink
// ===========================================================================

`timescale 1ns/1ps

module link_source #(
  parameter int LINK = 0
) (
  input  logic        clk_160,
  input  logic        clk_80,
  input  logic        bitslip,
  output logic [31:0] word
);

  import daq_model_pkg::*;
  import bench_pkg::*;

  typedef struct {
    longint        last_bit;
    frame_record_t record;
  } queued_frame_t;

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

  function automatic void make_frame();
    bit            half;
    payload_t      payload;
    frame_t        frame;
    fault_t        fault;
    frame_record_t record;
    queued_frame_t entry;
    int            bits;

    half    = phy_half;
    payload = payload_t'(random_bits());
    if (half) begin
      payload[101:46] = '0;
      payload[41:39]  = 3'(LINK);
      payload[38:23]  = 16'(frame_number);
    end else begin
      payload[97:95]  = 3'(LINK);
      payload[94:79]  = 16'(frame_number);
    end
    frame = uplink_encode(half, payload, scrambler);

    // faults
    fault = fault_plan[LINK].size() > 0 ? fault_plan[LINK].pop_front() : fault_default[LINK];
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

    bits = half ? 64 : 128;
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

  task automatic launch();
    logic [31:0]   value;
    longint        bx;
    int            phase;
    frame_record_t record;

    bx    = bx_now();
    phase = phy_half ? phase_now(2) : phase_now(4);
    edges++;
    if (slip_seen && outputs_judged) begin
      slip_due.push_back(edges + 4);
    end

    // bitslip moves the word boundary one bit later and loses that bit
    while (slip_due.size() > 0 && slip_due[0] <= edges) begin
      void'(slip_due.pop_front());
      void'(take_bit());
    end
    for (int b = 31; b >= 0; b--)
      value[b] = take_bit();

    // frames whose last bit left with this word belong to this BX
    while (queued.size() > 0 && queued[0].last_bit < consumed) begin
      record       = queued[0].record;
      record.phase = phase;
      if (frame_at[LINK].exists(bx)) begin
        frame_at[LINK][bx].count++;
      end else begin
        frame_at[LINK][bx] = record;
        if (record.fault == FAULT_HEADER && record.header_run == 4) begin
          forbid_valid(LINK, bx + 1, bx + 16);
          allow_invalid(LINK, bx, bx + RELOCK_BX);
        end
      end
      void'(queued.pop_front());
    end

    #1;
    word = value;
  endtask

  // Skip whole bits so that the frame ends at the wanted word phase after
  // alignment, which spreads lock phases over the links.
  function automatic void start_stream(int lock_phase);
    int words_per_frame;
    int skip;
    words_per_frame = initial_half ? 2 : 4;
    skip = 32 * (((words_per_frame - 1 - lock_phase) % words_per_frame + words_per_frame)
                 % words_per_frame + words_per_frame) - random_range(0, 31);
    repeat (skip)
      void'(take_bit());
  endfunction

  initial begin
    word        = '0;
    produced    = 0;
    consumed    = 0;
    frame_number    = 0;
    header_run  = 0;
    edges       = 0;
    slip_seen   = 1'b0;
    wait (sources_armed);
    scrambler   = 58'(random_bits());
    descrambler = 58'(random_bits());
    start_stream((LINK + phase_rotation) % (initial_half ? 2 : 4));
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
