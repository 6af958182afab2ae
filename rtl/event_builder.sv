// ===========================================================================
// event_builder.sv : capture queue and 18-word event builder
// ===========================================================================

module event_builder
  import daq_pkg::*;
  import top_crc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clocked_rst_n,
  input  logic          chip_rst_n,
  input  logic          scan_en,
  input  logic          core_bx_seen,
  input  logic          core_measured,
  input  logic          core_half,
  input  logic          switching,
  input  logic [8:0]    bx_count_next,
  input  logic [2:0]    queue_write_pointer,
  input  logic [2:0]    queue_dropped,
  input  logic [8:0]    head_capture,
  input  logic [23:0]   head_event,
  input  logic [11:0]   head_bx,
  input  logic          head_lost,
  output logic [2:0]    queue_read_pointer,
  output logic          queue_aligned,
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

  logic        trigger_clk;
  logic [1:0]  entry_clk;
  logic [1:0]  entry_load;
  logic        issue_clk;
  logic        fields_clk;
  logic        fix_clk;
  logic        item_valid;
  logic        write_clk;

  logic [2:0]  dropped_seen;
  logic [2:0]  dropped;
  logic [8:0]  count_now;
  logic [2:0]  write_pointer_seen;
  logic        queue_ready;
  logic        trigger_load;
  logic        trigger_valid;
  logic [8:0]  trigger_capture;
  logic [23:0] trigger_event;
  logic [11:0] trigger_bx;
  logic        trigger_lost;
  logic [8:0]  head_ahead;
  logic        head_due;
  logic        head_late;
  logic        head_taken;
  logic        data_trusted;
  logic        switch_backlog;

  logic        capture_now;
  logic        capture_void;
  logic        fill_pointer;
  logic        entry_free;
  logic [1:0]  capture;
  logic [1:0]  entry_busy;
  logic [23:0] entry_event [2];
  logic [11:0] entry_bx [2];
  logic [1:0]  entry_lost;
  logic [1:0]  entry_half;
  logic [1:0]  entry_void;
  logic        lost_pending;
  logic        capture_lost;

  logic        building;
  logic [4:0]  slot;
  logic        build_entry;
  logic        build_pointer;
  logic        slot_end;
  logic [9:0]  issue_base;
  tag_t        issue_tag;
  tag_t        tag_words;
  logic        void_words;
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
  // L1A queue head
  // ---------------------------------------------------------------------------

  // Pointer, head and count are registered before any decision, because a
  // transmit register reaches a core edge only BX/6 after it changes in the
  // tightest relation. After a core reset the read pointer first catches up
  // with the queue, so L1As taken before the release build no event and are
  // not counted as lost.
  assign queue_ready  = queue_aligned && (queue_read_pointer != write_pointer_seen);
  assign trigger_load = queue_ready && (!trigger_valid || head_taken);

  // The transmit side reads the pointer at its own edges, so a core reset
  // clears it on the clock. The asynchronous clear acts only while every
  // reset is low.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      queue_aligned      <= 1'b0;
      queue_read_pointer <= 3'd0;
    end else if (!clocked_rst_n) begin
      queue_aligned      <= 1'b0;
      queue_read_pointer <= 3'd0;
    end else begin
      queue_aligned <= 1'b1;
      if (!queue_aligned) begin
        queue_read_pointer <= queue_write_pointer;
      end else if (trigger_load) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_seen <= 3'd0;
      dropped_seen       <= 3'd0;
      count_now          <= 9'd0;
      trigger_valid      <= 1'b0;
    end else begin
      write_pointer_seen <= queue_write_pointer;
      dropped_seen       <= queue_dropped;
      count_now          <= bx_count_next;
      if (trigger_load) begin
        trigger_valid <= 1'b1;
      end else if (head_taken) begin
        trigger_valid <= 1'b0;
      end
    end
  end

  // Each gate here stays open while its reset is asserted. A synchronized
  // reset that starts low in simulation makes no edge, and the registers
  // then take their reset value at clock edges only.

  // Head copy
  clock_gate u_trigger_gate (
    .clk       (clk),
    .enable    (!rst_n || trigger_load),
    .scan_en   (scan_en),
    .gated_clk (trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_capture <= 9'd0;
      trigger_event   <= 24'd0;
      trigger_bx      <= 12'd0;
      trigger_lost    <= 1'b0;
    end else begin
      trigger_capture <= head_capture;
      trigger_event   <= head_event;
      trigger_bx      <= head_bx;
      trigger_lost    <= head_lost;
    end
  end

  assign dropped = queue_aligned ? queue_dropped - dropped_seen : 3'd0;

  // The head is due in the bx_seen cycle of its read BX (phase 1 of BX
  // n+4), when count_now has reached its capture value. It is at most three
  // BX early, so any other distance means that its slot has passed.
  assign head_ahead = trigger_capture - count_now;
  assign head_due   = trigger_valid && core_bx_seen && head_ahead == 9'd0;
  assign head_late  = trigger_valid && head_ahead[8:2] != 7'd0;

  // ---------------------------------------------------------------------------
  // Capture queue
  // ---------------------------------------------------------------------------

  // Capture at the edge that ends phase 1 of BX n+4. An entry whose last
  // word is being read in that cycle counts as free, because the word
  // register samples the old contents at the same edge.
  assign entry_free = !entry_busy[fill_pointer]
                   || (building && build_entry == fill_pointer && slot == LAST_LINK_SLOT);

  // The read buses are not trusted from the moment the core sees a rate
  // change until the new clock has settled, nor before the first markers.
  // An L1A captured then, or after its slot has passed, gets an empty entry
  // (every link invalid).
  assign data_trusted = core_measured && !switching;

  // The switch costs the builder up to two BX, more than the accepted rule
  // leaves it at half rate, and the delay lasts as long as the builder stays
  // busy. Until it has run empty after a change, an L1A that finds both
  // entries taken therefore waits and is built empty instead of being lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_backlog <= 1'b0;
    end else if (switching) begin
      switch_backlog <= 1'b1;
    end else if (!building && entry_busy == 2'b00) begin
      switch_backlog <= 1'b0;
    end
  end

  assign capture_now  = (head_due || head_late) && entry_free;
  assign capture_void = head_late || !data_trusted;
  assign capture_lost = head_due && !entry_free && data_trusted && !switch_backlog;
  assign head_taken   = capture_now || capture_lost;

  assign capture[0] = capture_now && !capture_void && !fill_pointer;
  assign capture[1] = capture_now && !capture_void && fill_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      entry_busy   <= 2'b00;
      lost_pending <= 1'b0;
      l1a_lost     <= 4'd0;
    end else begin
      l1a_lost <= {1'b0, dropped} + {3'd0, capture_lost};

      if (building && slot == LAST_LINK_SLOT) begin
        entry_busy[build_entry] <= 1'b0;
      end

      if (capture_now) begin
        fill_pointer             <= !fill_pointer;
        entry_busy[fill_pointer] <= 1'b1;
      end

      // A loss marks the next event captured after it
      lost_pending <= (lost_pending && !capture_now) || capture_lost;
    end
  end

  // Entry fields, loaded with every capture, empty ones included
  assign entry_load[0] = capture_now && !fill_pointer;
  assign entry_load[1] = capture_now && fill_pointer;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        entry_event[index] <= 24'd0;
        entry_bx[index]    <= 12'd0;
        entry_lost[index]  <= 1'b0;
        entry_half[index]  <= 1'b0;
        entry_void[index]  <= 1'b0;
      end else begin
        entry_event[index] <= trigger_event;
        entry_bx[index]    <= trigger_bx;
        entry_lost[index]  <= lost_pending || trigger_lost;
        entry_half[index]  <= core_half;
        entry_void[index]  <= capture_void;
      end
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
      building <= 1'b0;
      slot     <= 5'd0;
    end else if (event_start) begin
      building <= 1'b1;
      slot     <= 5'd0;
    end else if (slot_end) begin
      building <= 1'b0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (!rst_n || event_start),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_entry   <= 1'b0;
      build_pointer <= 1'b0;
      issue_base    <= 10'd0;
    end else begin
      build_entry   <= build_pointer;
      build_pointer <= !build_pointer;
      issue_base    <= event_base;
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

  // The empty mark is taken with the word, so an entry refilled at the
  // edge that reads its last word still decodes as it was.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_words      <= '0;
      void_words     <= 1'b0;
      first_decoding <= 1'b0;
    end else begin
      tag_words      <= issue_tag;
      void_words     <= entry_void[build_entry];
      first_decoding <= tag_words.first;
    end
  end

  // ---------------------------------------------------------------------------
  // SEC-DED
  // ---------------------------------------------------------------------------

  always_comb begin
    if (void_words) begin
      code = 64'd0;
    end else if (tag_words.link_index[2]) begin
      code = east_word;
    end else begin
      code = west_word;
    end
  end

  secded_decode #(
    .TAG_WIDTH ($bits(tag_t))
  ) u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .code_valid    (tag_words.link),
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
  clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (!rst_n || first_decoding),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_event <= 24'd0;
      write_bx    <= 12'd0;
      write_lost  <= 1'b0;
      write_half  <= 1'b0;
      write_base  <= 10'd0;
    end else begin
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
    .scan_en    (scan_en),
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

  // The numbers change only at the edge that starts the first link word's
  // cycle, so the weights load in that cycle and hold until the trailer.
  clock_gate u_fix_gate (
    .clk       (clk),
    .enable    (!rst_n || tag_decoded.first),
    .scan_en   (scan_en),
    .gated_clk (fix_clk)
  );

  always_ff @(posedge fix_clk or negedge rst_n) begin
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

  assign item_valid = tag_decoded.link || tag_decoded.trailer || tag_decoded.header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_trailer <= 1'b0;
      write_header  <= 1'b0;
    end else begin
      write_enable  <= item_valid;
      write_trailer <= tag_decoded.trailer;
      write_header  <= tag_decoded.header;
    end
  end

  // Address and word are read only with write_enable
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (!rst_n || item_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 10'd0;
      write_word    <= 64'd0;
    end else begin
      write_address <= address_next;
      write_word    <= word_next;
    end
  end

  // The CRC of the trailer is complete only in its own write cycle
  assign write_data = write_trailer ? {write_word[63:32], trailer_crc} : write_word;
  assign event_done = write_header;

endmodule
