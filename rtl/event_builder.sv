// ===========================================================================
// event_builder.sv : capture queue and 18-word event builder
// ===========================================================================

module event_builder
  import daq_pkg::*;
  import top_crc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          core_bx_seen,
  input  logic          core_measured,
  input  logic          core_half,
  input  logic          switching,
  input  logic          l1a,
  input  logic [3:0]    l1a_count,
  input  logic [23:0]   event_number,
  input  logic [11:0]   bx_number,
  input  logic [1023:0] rd_data,
  input  logic          space_ok,
  input  logic [9:0]    event_base,
  output logic          event_start,
  output logic          write_enable,
  output logic [9:0]    write_address,
  output logic [63:0]   write_data,
  output logic          event_done,
  output logic          queue_full,
  output logic [3:0]    l1a_lost
);

  localparam int          TRIGGER_STAGES = READ_DELAY_BX - 1;
  localparam logic [4:0]  LAST_LINK_SLOT = 5'd15;
  localparam logic [4:0]  TRAILER_SLOT   = 5'd16;
  localparam logic [4:0]  HEADER_SLOT    = 5'd17;
  localparam logic [9:0]  TRAILER_OFFSET = 10'd17;

  // Item tags along the pipeline
  typedef struct packed {
    logic       link;
    logic       trailer;
    logic       header;
    logic       first;
    logic [2:0] link_index;
    logic       word_index;
  } tag_t;

  // CRC weight of each header bit from 8 to 55, seen through the sixteen
  // link words that follow it
  function automatic logic [47:0][31:0] header_weights();
    logic [47:0][31:0] weights;
    logic [31:0]       state;
    for (int index = 0; index < 48; index++) begin
      state = crc32_step(32'h0, 64'h1 << (index + 8));
      for (int word = 0; word < 16; word++) begin
        state = crc32_step(state, 64'h0);
      end
      weights[index] = state;
    end
    return weights;
  endfunction

  localparam logic [47:0][31:0] HEADER_WEIGHTS = header_weights();

  // The unit starts every event from the state after the fixed header bits
  localparam logic [31:0] EVENT_INIT = crc32_step(32'hFFFF_FFFF, {EVENT_HEADER_MARK, 56'h0});

  logic [TRIGGER_STAGES-1:0] trigger_valid;
  logic [23:0]               trigger_event [TRIGGER_STAGES];
  logic [11:0]               trigger_bx [TRIGGER_STAGES];

  logic        capture_now;
  logic        fill_pointer;
  logic        entry_free;
  logic [1:0]  capture;
  logic [1:0]  entry_busy;
  logic [23:0] entry_event [2];
  logic [11:0] entry_bx [2];
  logic [1:0]  entry_lost;
  logic [1:0]  entry_half;
  logic        lost_pending;
  logic        capture_lost;
  logic [3:0]  count_seen;
  logic        count_known;
  logic [3:0]  missed;

  logic        building;
  logic [4:0]  slot;
  logic        build_entry;
  logic        build_pointer;
  logic        slot_end;
  logic [9:0]  issue_base;
  tag_t        issue_tag;
  tag_t        tag_words;
  logic        first_decoding;

  logic [63:0] west_word;
  logic [63:0] east_word;
  logic [63:0] code;
  logic [56:0] decoded;
  logic        corrected;
  logic        uncorrectable;
  tag_t        tag_decoded;
  logic [63:0] link_word;

  logic [23:0] write_event;
  logic [11:0] write_bx;
  logic        write_lost;
  logic        write_half;
  logic [9:0]  write_base;

  logic [7:0]  link_valid;
  logic [7:0]  link_half;
  logic        any_uncorrectable;
  logic        rate_mix;
  logic [11:0] header_flags;
  logic [35:0] header_numbers;
  logic [31:0] fix_numbers_next;
  logic [31:0] fix_numbers;
  logic [31:0] fix_flags;
  logic [31:0] crc_state;
  logic [31:0] trailer_crc;

  logic        write_trailer;
  logic        write_header;
  logic [63:0] write_word;
  logic [9:0]  address_next;
  logic [63:0] word_next;

  // ---------------------------------------------------------------------------
  // Trigger pipeline
  // ---------------------------------------------------------------------------

  // The transmit registers hold the L1A of BX n through BX n+1. Each BX
  // shifts the stages once, at the end of its bx_seen cycle (phase 1), so
  // the last stage holds the L1A through phase 1 of BX n+4. Until the core
  // phase has been measured after a core reset, L1As are dropped like events
  // in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= '0;
      for (int stage = 0; stage < TRIGGER_STAGES; stage++) begin
        trigger_event[stage] <= 24'd0;
        trigger_bx[stage]    <= 12'd0;
      end
    end else if (core_bx_seen) begin
      trigger_valid    <= {trigger_valid[TRIGGER_STAGES-2:0], l1a && core_measured};
      trigger_event[0] <= event_number;
      trigger_bx[0]    <= bx_number;
      for (int stage = 1; stage < TRIGGER_STAGES; stage++) begin
        trigger_event[stage] <= trigger_event[stage - 1];
        trigger_bx[stage]    <= trigger_bx[stage - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capture queue
  // ---------------------------------------------------------------------------

  // Capture at the edge that ends phase 1 of BX n+4. An entry whose last
  // word is being read in that cycle counts as free, because the word
  // register samples the old contents at the same edge.
  assign capture_now = core_bx_seen && trigger_valid[TRIGGER_STAGES-1];

  assign entry_free = !entry_busy[fill_pointer]
                   || (building && build_entry == fill_pointer && slot == LAST_LINK_SLOT);

  assign capture[0] = capture_now && entry_free && !fill_pointer;
  assign capture[1] = capture_now && entry_free && fill_pointer;

  assign capture_lost = capture_now && !entry_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      entry_busy   <= 2'b00;
      lost_pending <= 1'b0;
      l1a_lost     <= 4'd0;
      for (int entry = 0; entry < 2; entry++) begin
        entry_event[entry] <= 24'd0;
        entry_bx[entry]    <= 12'd0;
        entry_lost[entry]  <= 1'b0;
        entry_half[entry]  <= 1'b0;
      end
    end else begin
      l1a_lost <= missed + {3'd0, capture_lost};

      if (building && slot == LAST_LINK_SLOT) begin
        entry_busy[build_entry] <= 1'b0;
      end

      if (capture_now && entry_free) begin
        fill_pointer              <= !fill_pointer;
        entry_busy[fill_pointer]  <= 1'b1;
        entry_event[fill_pointer] <= trigger_event[TRIGGER_STAGES-1];
        entry_bx[fill_pointer]    <= trigger_bx[TRIGGER_STAGES-1];
        entry_lost[fill_pointer]  <= lost_pending;
        entry_half[fill_pointer]  <= core_half;
      end

      // A loss marks the next event captured after it
      lost_pending <= (lost_pending && !(capture_now && entry_free)) || capture_lost || missed != 4'd0;
    end
  end

  // L1As of the BX that pass while the core clock is switched are never
  // sampled. The transmit count of L1As shows them at the first boundary on
  // the new clock, and they count as lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_seen  <= 4'd0;
      count_known <= 1'b0;
    end else if (core_bx_seen && core_measured) begin
      count_seen  <= l1a_count;
      count_known <= 1'b1;
    end
  end

  always_comb begin
    missed = 4'd0;
    if (core_bx_seen && core_measured && count_known && switching) begin
      missed = l1a_count - count_seen - {3'd0, l1a};
    end
  end

  assign queue_full = &entry_busy;

  // West half: links 0 to 3 from u_pair0 and u_pair1
  capture_half u_west (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture    (capture),
    .rd_data    (rd_data[511:0]),
    .read       (building && slot[4:3] == 2'b00),
    .read_entry (build_entry),
    .read_word  (slot[2:0]),
    .word       (west_word)
  );

  // East half: links 4 to 7 from u_pair2 and u_pair3
  capture_half u_east (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .capture    (capture),
    .rd_data    (rd_data[1023:512]),
    .read       (building && slot[4:3] == 2'b01),
    .read_entry (build_entry),
    .read_word  (slot[2:0]),
    .word       (east_word)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Slots 0 to 15 read link words 1 to 16, slot 16 writes the trailer and
  // slot 17 the header. Writes thus run through the addresses in an order
  // that alternates the banks without a break, also from event to event.
  assign slot_end    = !building || slot == HEADER_SLOT;
  assign event_start = slot_end && entry_busy[build_pointer] && space_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building      <= 1'b0;
      slot          <= 5'd0;
      build_entry   <= 1'b0;
      build_pointer <= 1'b0;
      issue_base    <= 10'd0;
    end else if (event_start) begin
      building      <= 1'b1;
      slot          <= 5'd0;
      build_entry   <= build_pointer;
      build_pointer <= !build_pointer;
      issue_base    <= event_base;
    end else if (slot_end) begin
      building <= 1'b0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  always_comb begin
    issue_tag            = '0;
    issue_tag.link       = building && slot <= LAST_LINK_SLOT;
    issue_tag.trailer    = building && slot == TRAILER_SLOT;
    issue_tag.header     = building && slot == HEADER_SLOT;
    issue_tag.first      = building && slot == 5'd0;
    issue_tag.link_index = slot[3:1];
    issue_tag.word_index = slot[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_words      <= '0;
      first_decoding <= 1'b0;
    end else begin
      tag_words      <= issue_tag;
      first_decoding <= tag_words.first;
    end
  end

  // ---------------------------------------------------------------------------
  // SEC-DED
  // ---------------------------------------------------------------------------

  assign code = tag_words.link_index[2] ? east_word : west_word;

  secded_decode #(
    .TAG_WIDTH ($bits(tag_t))
  ) u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .code          (code),
    .tag_in        (tag_words),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable),
    .tag_out       (tag_decoded)
  );

  assign link_word = {tag_decoded.word_index, tag_decoded.link_index, 1'b0,
                      uncorrectable, corrected, decoded};

  // ---------------------------------------------------------------------------
  // Event fields
  // ---------------------------------------------------------------------------

  // Loaded while slot 0 is in the decoder. The fields then hold until the
  // header of this event has been formed, which is before the next event
  // reaches the same point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_event <= 24'd0;
      write_bx    <= 12'd0;
      write_lost  <= 1'b0;
      write_half  <= 1'b0;
      write_base  <= 10'd0;
    end else if (first_decoding) begin
      write_event <= entry_event[build_entry];
      write_bx    <= entry_bx[build_entry];
      write_lost  <= entry_lost[build_entry];
      write_half  <= entry_half[build_entry];
      write_base  <= issue_base;
    end
  end

  // Link flags, restarted by link word 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid        <= 8'd0;
      link_half         <= 8'd0;
      any_uncorrectable <= 1'b0;
    end else if (tag_decoded.link) begin
      if (tag_decoded.first) begin
        any_uncorrectable <= uncorrectable;
      end else begin
        any_uncorrectable <= any_uncorrectable | uncorrectable;
      end
      if (!tag_decoded.word_index) begin
        link_valid[tag_decoded.link_index] <= decoded[56];
        link_half[tag_decoded.link_index]  <= decoded[55];
      end
    end
  end

  assign rate_mix       = |(link_valid & (link_half ^ {8{write_half}}));
  assign header_flags   = {link_valid, write_half, rate_mix, write_lost, any_uncorrectable};
  assign header_numbers = {write_event, write_bx};

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------

  // The unit runs over the link words only. The header bits that vary enter
  // the trailer afterwards through their fixed weights, because the CRC is
  // linear and the header is complete only after the last link word.
  crc32_d64 #(
    .INIT (EVENT_INIT)
  ) u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_valid (tag_decoded.link),
    .data_first (tag_decoded.first),
    .data       (link_word),
    .crc_state  (crc_state)
  );

  // Weights of the event and BX numbers, taken while they are steady
  always_comb begin
    fix_numbers_next = 32'd0;
    for (int index = 0; index < 36; index++) begin
      if (header_numbers[index]) begin
        fix_numbers_next = fix_numbers_next ^ HEADER_WEIGHTS[index + 12];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_numbers <= 32'd0;
    end else begin
      fix_numbers <= fix_numbers_next;
    end
  end

  always_comb begin
    fix_flags = 32'd0;
    for (int index = 0; index < 12; index++) begin
      if (header_flags[index]) begin
        fix_flags = fix_flags ^ HEADER_WEIGHTS[index];
      end
    end
  end

  assign trailer_crc = ~(crc_state ^ fix_numbers ^ fix_flags);

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  always_comb begin
    address_next = write_base;
    word_next    = link_word;
    if (tag_decoded.trailer) begin
      address_next = write_base + TRAILER_OFFSET;
      word_next    = {EVENT_TRAILER_MARK, write_event, 32'h0};
    end else if (tag_decoded.header) begin
      word_next = {EVENT_HEADER_MARK, write_event, write_bx, header_flags, 8'h00};
    end else begin
      address_next = write_base + {5'd0, tag_decoded.link_index, tag_decoded.word_index} + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_trailer <= 1'b0;
      write_header  <= 1'b0;
      write_address <= 10'd0;
      write_word    <= 64'd0;
    end else begin
      write_enable  <= tag_decoded.link || tag_decoded.trailer || tag_decoded.header;
      write_trailer <= tag_decoded.trailer;
      write_header  <= tag_decoded.header;
      write_address <= address_next;
      write_word    <= word_next;
    end
  end

  // The CRC of the trailer is complete only in its own write cycle
  assign write_data = write_trailer ? {write_word[63:32], trailer_crc} : write_word;
  assign event_done = write_header;

endmodule
