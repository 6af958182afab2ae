// ===========================================================================
// fast_command.sv : fast-command input, BX numbering and L1A queue
// ===========================================================================

module fast_command
  import daq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clocked_rst_n,
  input  logic        chip_rst_n,
  input  logic        queue_rst_n,
  input  logic        scan_en,
  input  logic [15:0] fc_data,
  input  logic        fc_strobe,
  output logic [15:0] fc_data_sampled,
  output logic        fc_strobe_sampled,
  output logic [8:0]  bx_count_next,
  output logic [23:0] event_number,
  input  logic [2:0]  queue_read_pointer,
  input  logic        queue_aligned,
  output logic [2:0]  queue_write_pointer,
  output logic [2:0]  queue_dropped,
  output logic [8:0]  head_capture,
  output logic [23:0] head_event,
  output logic [11:0] head_bx,
  output logic        head_lost,
  input  logic        busy,
  output logic        fc_busy
);

  localparam int QUEUE_DEPTH = 4;

  logic        phase;
  logic        bx_end;
  logic        command_l1a;
  logic        command_bc0;
  logic        command_ec0;
  logic [11:0] bx_number;
  logic [11:0] bx_number_next;
  logic [23:0] event_count;
  logic [23:0] event_base;
  logic        number_load;
  logic        count_load;
  logic        bx_clk;
  logic        number_clk;
  logic        count_clk;
  logic [3:0]  entry_clk;

  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        queue_full;
  logic        drop_pending;
  logic [2:0]  command_copy;
  logic        word_taken;
  logic [2:0]  taken_commands;
  logic        l1a_taken;
  logic        ec0_taken;
  logic        bc0_taken;
  logic [8:0]  taken_capture;
  logic [23:0] taken_count;
  logic [11:0] taken_bx;
  logic [8:0]  queue_capture [QUEUE_DEPTH];
  logic [23:0] queue_event [QUEUE_DEPTH];
  logic [11:0] queue_bx [QUEUE_DEPTH];
  logic        queue_lost [QUEUE_DEPTH];

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // These registers also drive the partitions, which therefore sample each
  // half one transmit cycle after this block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_data_sampled   <= 16'd0;
      fc_strobe_sampled <= 1'b0;
    end else begin
      fc_data_sampled   <= fc_data;
      fc_strobe_sampled <= fc_strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit phase
  // ---------------------------------------------------------------------------

  // The strobe half is sampled at edge 1, so a sampled strobe marks phase 1.
  // Without strobes the phase runs on by itself.
  assign bx_end = fc_strobe_sampled | phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !bx_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  assign command_l1a = fc_strobe_sampled & fc_data_sampled[15];
  assign command_bc0 = fc_strobe_sampled & fc_data_sampled[14];
  assign command_ec0 = fc_strobe_sampled & fc_data_sampled[13];

  assign event_base     = command_ec0 ? 24'd0 : event_count;
  assign bx_number_next = command_bc0 ? 12'd0 : bx_number + 12'd1;

  // ---------------------------------------------------------------------------
  // BX and event numbers
  // ---------------------------------------------------------------------------

  // Everything here changes at the BX boundary only, so the core and word
  // domains may sample it at any of their edges within the BX. After reset
  // the BX in progress is BX 0, with bx_count_next = 1, and the word of
  // that BX gets BX number 0.
  assign number_load = bx_end && command_l1a;
  assign count_load  = bx_end && (command_l1a || command_ec0);

  // Each gate here stays open while its reset is asserted. A synchronized
  // reset that starts low in simulation makes no edge, and the registers
  // then take their reset value at clock edges only.
  //
  // The core and word domains take bx_count_next at their own edges, and
  // the L1A queue, which runs through a transmit reset, takes the numbers.
  // A transmit reset therefore clears them on the clock, two edges after
  // the command registers, so that none of them changes between edges or
  // by halves. Only while every reset is low do they clear at once. They
  // leave reset one edge after the command registers, and the first BX end
  // comes later than that.
  clock_gate u_bx_gate (
    .clk       (clk),
    .enable    (!clocked_rst_n || bx_end),
    .scan_en   (scan_en),
    .gated_clk (bx_clk)
  );

  always_ff @(posedge bx_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      bx_count_next <= 9'd1;
      bx_number     <= 12'hFFF;
    end else if (!clocked_rst_n) begin
      bx_count_next <= 9'd1;
      bx_number     <= 12'hFFF;
    end else begin
      bx_count_next <= bx_count_next + 9'd1;
      bx_number     <= bx_number_next;
    end
  end

  clock_gate u_number_gate (
    .clk       (clk),
    .enable    (!clocked_rst_n || number_load),
    .scan_en   (scan_en),
    .gated_clk (number_clk)
  );

  always_ff @(posedge number_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      event_number <= 24'd0;
    end else if (!clocked_rst_n) begin
      event_number <= 24'd0;
    end else begin
      event_number <= event_base;
    end
  end

  // An EC0 without an L1A restarts the count at 0, which event_base gives
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (!clocked_rst_n || count_load),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      event_count <= 24'd0;
    end else if (!clocked_rst_n) begin
      event_count <= 24'd0;
    end else if (command_l1a) begin
      event_count <= event_base + 24'd1;
    end else begin
      event_count <= event_base;
    end
  end

  // ---------------------------------------------------------------------------
  // L1A queue
  // ---------------------------------------------------------------------------

  // Every L1A waits here until the core takes it, so none is missed while the
  // core clock is stopped for a rate change. The L1A of word n is due in BX
  // n+4, when bx_count_next has moved on by four. The queue resets only with
  // the whole block, because the core keeps its read pointer through a
  // transmit reset and realigns it after a core reset.
  assign write_index = queue_write_pointer[1:0];
  assign read_index  = queue_read_pointer[1:0];
  assign queue_full  = queue_aligned && (queue_write_pointer - queue_read_pointer) == 3'(QUEUE_DEPTH);

  // A transmit reset clears the command registers at once, so at the BX end
  // word_taken alone decides whether the word counts, and the queue writes
  // one edge later from copies that the reset leaves alone. Several
  // registers taking the decode directly could each see a different side
  // of the clear, and the word would be taken in part.
  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      command_copy <= 3'd0;
    end else begin
      command_copy <= fc_data[15:13];
    end
  end

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      word_taken     <= 1'b0;
      taken_commands <= 3'd0;
      taken_capture  <= 9'd0;
      taken_count    <= 24'd0;
      taken_bx       <= 12'd0;
    end else begin
      word_taken     <= fc_strobe_sampled;
      taken_commands <= command_copy;
      taken_capture  <= bx_count_next + 9'(READ_DELAY_BX);
      taken_count    <= event_count;
      taken_bx       <= bx_number;
    end
  end

  assign l1a_taken = word_taken && taken_commands[2];
  assign bc0_taken = word_taken && taken_commands[1];
  assign ec0_taken = word_taken && taken_commands[0];

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_dropped       <= 3'd0;
      drop_pending        <= 1'b0;
    end else if (l1a_taken) begin
      if (queue_full) begin
        queue_dropped <= queue_dropped + 3'd1;
        drop_pending  <= 1'b1;
      end else begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
        drop_pending        <= 1'b0;
      end
    end
  end

  // queue_full comes partly from core registers, so it stays in the hold
  // term and each entry's gate opens on the transmit side's part alone
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!queue_rst_n || (l1a_taken && write_index == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge queue_rst_n) begin
      if (!queue_rst_n) begin
        queue_capture[entry] <= 9'd0;
        queue_event[entry]   <= 24'd0;
        queue_bx[entry]      <= 12'd0;
        queue_lost[entry]    <= 1'b0;
      end else if (!queue_full) begin
        queue_capture[entry] <= taken_capture;
        queue_event[entry]   <= ec0_taken ? 24'd0 : taken_count;
        queue_bx[entry]      <= bc0_taken ? 12'd0 : taken_bx + 12'd1;
        queue_lost[entry]    <= drop_pending;
      end
    end
  end

  // The core reads the head straight from these registers, which change
  // only half a BX after a boundary
  assign head_capture = queue_capture[read_index];
  assign head_event   = queue_event[read_index];
  assign head_bx      = queue_bx[read_index];
  assign head_lost    = queue_lost[read_index];

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_busy <= 1'b1;
    end else begin
      fc_busy <= busy;
    end
  end

endmodule
