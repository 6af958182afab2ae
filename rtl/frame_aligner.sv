// ===========================================================================
// frame_aligner.sv : header lock, bitslip and gearbox of one uplink
// ===========================================================================

module frame_aligner
  import daq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clocked_rst_n,
  input  logic         chip_rst_n,
  input  logic         scan_en,
  input  logic         rate_half,
  input  logic [31:0]  phy_rx_data,
  output logic         phy_bitslip,
  input  logic         bx_word,
  output logic [125:0] transfer_frame,
  output logic         transfer_toggle,
  output logic         transfer_valid,
  output logic         transfer_header_error,
  output logic         transfer_half,
  output logic [12:0]  status,
  output logic         header_error,
  output logic         lock_acquired
);

  typedef enum logic [2:0] {
    SEARCH,
    SLIP,
    SETTLE,
    CONFIRM,
    LOCKED
  } align_state_t;

  align_state_t state;

  logic [31:0]  capture;
  logic [95:0]  history;
  logic [31:0]  oldest_word;
  logic [1:0]   block_word;
  logic         block_end;
  logic         block_filled;
  logic         primed;
  logic         half_rate;
  logic         half_rate_previous;
  logic         rate_change;
  logic [1:0]   word_phase;

  logic         search_restart;
  logic         restart_pending;
  logic         search_running;
  logic         search_clk;
  logic         found;
  logic [6:0]   found_offset;
  logic [128:0] stream_bits;

  logic [6:0]   lock_offset;
  logic         offset_load;
  logic [4:0]   slip_remaining;
  logic [2:0]   settle_count;
  logic [1:0]   confirm_count;
  logic [1:0]   miss_count;
  logic [1:0]   first_word;
  logic [1:0]   last_word;
  logic         at_first_word;
  logic         at_last_word;
  logic         header_ok;
  logic         locked_miss;
  logic         frame_open;
  logic         frame_valid;
  logic         frame_header_error;
  logic         frame_begin;
  logic         transfer_load;
  logic         transfer_clk;
  logic [1:0]   launch_phase;
  logic [125:0] frame;

  // -------------------------------------------------------------------------
  // PHY capture and word history
  // -------------------------------------------------------------------------

  // The rate is registered once more so that every path starts at a flop
  assign rate_change = (half_rate != half_rate_previous);
  assign block_end   = (block_word == (half_rate ? 2'd1 : 2'd3));

  // The gearbox and transfer registers, from which the core domain takes
  // each frame, clear on clocked_rst_n, two word edges after rst_n falls,
  // once the reset of the rest of the aligner has reached every flop, so
  // the core never sees a partly cleared frame. The capture and history
  // registers need no clear, as the search waits for a whole block of new
  // words, so only power-up clears them.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      capture <= '0;
      history <= '0;
    end else begin
      capture <= phy_rx_data;
      history <= {history[63:0], capture};
    end
  end

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      half_rate          <= 1'b0;
      half_rate_previous <= 1'b0;
      block_word         <= 2'd0;
      block_filled       <= 1'b0;
      primed             <= 1'b0;
    end else if (!clocked_rst_n) begin
      half_rate          <= 1'b0;
      half_rate_previous <= 1'b0;
      block_word         <= 2'd0;
      block_filled       <= 1'b0;
      primed             <= 1'b0;
    end else begin
      half_rate          <= rate_half;
      half_rate_previous <= half_rate;

      // Free-running block counter, labelling the word in capture. The
      // search starts at the second block boundary after a restart, the
      // first whose block holds only words captured since then.
      if (rate_change) begin
        block_word   <= 2'd0;
        block_filled <= 1'b0;
        primed       <= 1'b0;
      end else begin
        block_word <= block_end ? 2'd0 : block_word + 2'd1;
        if (block_end) begin
          block_filled <= 1'b1;
          primed       <= block_filled;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_phase <= 2'd0;
    end else begin
      word_phase <= bx_word ? 2'd0 : word_phase + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Header search
  // -------------------------------------------------------------------------

  // The search's registers and the oldest history word, which only the
  // search reads, stop while it has found its offset. The gate opens with
  // the restart, a cycle before the search looks at the words again.
  assign search_running = restart_pending || !found;

  clock_gate u_search_gate (
    .clk       (clk),
    .enable    (!rst_n || search_running),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_word <= '0;
    end else begin
      oldest_word <= history[95:64];
    end
  end

  // With capture at the start of a block, the history words hold the
  // previous block and capture[31] the bit after it
  assign stream_bits = half_rate ? {history[63:0], capture[31], 64'd0}
                                 : {oldest_word, history, capture[31]};

  header_search u_search (
    .clk          (clk),
    .search_clk   (search_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .restart      (restart_pending),
    .rate_half    (half_rate),
    .block_ready  (primed && block_word == 2'd0),
    .stream_bits  (stream_bits),
    .found        (found),
    .found_offset (found_offset)
  );

  // -------------------------------------------------------------------------
  // Slip, confirm and lock
  // -------------------------------------------------------------------------

  assign first_word    = lock_offset[6:5];
  assign last_word     = half_rate ? {1'b0, ~first_word[0]} : first_word - 2'd1;
  assign at_first_word = (block_word == first_word);
  assign at_last_word  = (block_word == last_word);
  assign header_ok     = (capture[31:30] == UPLINK_HEADER);
  assign locked_miss   = (state == LOCKED) && at_first_word && !header_ok && !rate_change;

  always_comb begin
    search_restart = rate_change;
    if (state == CONFIRM && at_first_word && !header_ok) begin
      search_restart = 1'b1;
    end
    if (locked_miss && miss_count == 2'(UNLOCK_MISSES - 1)) begin
      search_restart = 1'b1;
    end
  end

  // The search restarts one cycle late to keep its reset off the state
  // decode, so a found still shown in that cycle is stale. The offset is
  // taken only between frames, so that a word reset that reaches the state
  // and search registers at different times cannot move it under a frame
  // in progress.
  assign offset_load = !search_restart && (state == SEARCH) && found && !restart_pending && !frame_open;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      lock_offset <= 7'd0;
    end else if (!clocked_rst_n) begin
      lock_offset <= 7'd0;
    end else if (offset_load) begin
      lock_offset <= found_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= SEARCH;
      slip_remaining  <= 5'd0;
      settle_count    <= 3'd0;
      confirm_count   <= 2'd0;
      miss_count      <= 2'd0;
      phy_bitslip     <= 1'b0;
      header_error    <= 1'b0;
      lock_acquired   <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      header_error    <= locked_miss;
      lock_acquired   <= 1'b0;
      restart_pending <= search_restart;

      if (search_restart) begin
        state       <= SEARCH;
        phy_bitslip <= 1'b0;
      end else begin
        case (state)
          SEARCH: begin
            if (offset_load) begin
              state          <= SLIP;
              slip_remaining <= found_offset[4:0];
              phy_bitslip    <= (found_offset[4:0] != 5'd0);
            end
          end

          SLIP: begin
            if (slip_remaining <= 5'd1) begin
              state        <= SETTLE;
              phy_bitslip  <= 1'b0;
              settle_count <= 3'd0;
            end else begin
              slip_remaining <= slip_remaining - 5'd1;
            end
          end

          // The PHY settles four cycles after the last slip, and capture adds
          // one more, so the first confirmed word is wholly after the slip
          SETTLE: begin
            if (settle_count == 3'(BITSLIP_SETTLE)) begin
              state         <= CONFIRM;
              confirm_count <= 2'd0;
            end else begin
              settle_count <= settle_count + 3'd1;
            end
          end

          CONFIRM: begin
            if (at_first_word) begin
              if (confirm_count == 2'(CONFIRM_FRAMES - 1)) begin
                state         <= LOCKED;
                miss_count    <= 2'd0;
                lock_acquired <= 1'b1;
              end else begin
                confirm_count <= confirm_count + 2'd1;
              end
            end
          end

          LOCKED: begin
            if (at_first_word) begin
              miss_count <= header_ok ? 2'd0 : miss_count + 2'd1;
            end
          end

          default: begin
            state <= SEARCH;
          end
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Gearbox and transfer register
  // -------------------------------------------------------------------------

  // The frame is checked at its first word and moved whole after its last.
  // Confirm frames travel too, marked invalid, to keep the descrambler fed.
  assign frame = half_rate ? {62'd0, history[31:0], capture} : {history[93:0], capture};

  assign frame_begin   = !rate_change && at_first_word
                      && (state == LOCKED || (state == CONFIRM && header_ok));
  assign transfer_load = !rate_change && !frame_begin && at_last_word && frame_open;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      frame_open <= 1'b0;
    end else if (!clocked_rst_n) begin
      frame_open <= 1'b0;
    end else if (rate_change) begin
      frame_open <= 1'b0;
    end else if (frame_begin) begin
      frame_open <= 1'b1;
    end else if (transfer_load) begin
      frame_open <= 1'b0;
    end
  end

  // The valid flag clears at once, because the PHY's words after a word
  // reset falls may be anything, and the frame still moves on the clock
  // for two more edges. Only a frame whose words all came before the reset
  // can then be moved valid, at the first edge, where the flag may be
  // caught either way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid        <= 1'b0;
      frame_header_error <= 1'b0;
    end else if (frame_begin) begin
      frame_valid        <= (state == LOCKED);
      frame_header_error <= (state == LOCKED) && !header_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_phase <= 2'd0;
    end else if (transfer_load && frame_valid) begin
      launch_phase <= half_rate ? {1'b0, ~word_phase[0]} : word_phase - 2'd1;
    end
  end

  // Transfer register, read by the core domain at every core edge. A word
  // reset clears it on the clock, because an asynchronous clear reaches its
  // flops at different times and a core edge in between would take a new
  // toggle with an old valid flag. The asynchronous clear acts only while
  // every reset is low, when the core is held in reset too.
  clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    (!clocked_rst_n || transfer_load),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      transfer_frame        <= '0;
      transfer_toggle       <= 1'b0;
      transfer_valid        <= 1'b0;
      transfer_header_error <= 1'b0;
      transfer_half         <= 1'b0;
    end else if (!clocked_rst_n) begin
      transfer_frame        <= '0;
      transfer_toggle       <= 1'b0;
      transfer_valid        <= 1'b0;
      transfer_header_error <= 1'b0;
      transfer_half         <= 1'b0;
    end else begin
      transfer_frame        <= frame;
      transfer_toggle       <= ~transfer_toggle;
      transfer_valid        <= frame_valid;
      transfer_header_error <= frame_header_error;
      transfer_half         <= half_rate;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  assign status = {
    half_rate,
    launch_phase,
    lock_offset,
    (state == SLIP || state == SETTLE || state == CONFIRM),
    (state == SEARCH),
    (state == LOCKED)
  };

endmodule
