// ===========================================================================
// link_rx.sv : receive path of one uplink
// ===========================================================================

module link_rx (
  input  logic         clk_word,
  input  logic         rst_word_n,
  input  logic         word_clocked_rst_n,
  input  logic         word_chip_rst_n,
  input  logic         clk_core,
  // The assertions also sample the reset, to arm one cycle after release
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rate_half_word,
  input  logic         rate_half_core,
  input  logic         scan_en,
  input  logic [31:0]  phy_rx_data,
  output logic         phy_bitslip,
  input  logic         bx_word,
  input  logic         bx_core,
  input  logic [8:0]   bx_count,
  input  logic [8:0]   latency,
  output logic [127:0] rd_data,
  output logic [12:0]  status,
  output logic         header_error,
  output logic         lock_acquired,
  output logic         frame_decoded,
  output logic [2:0]   rs_corrected,
  output logic [2:0]   rs_uncorrectable
);

  logic [125:0] transfer_frame;
  logic         transfer_toggle;
  logic         transfer_valid;
  logic         transfer_header_error;
  logic         transfer_half;

  logic [125:0] crossing_frame;
  logic         crossing_toggle;
  logic         crossing_valid;
  logic         crossing_header_error;
  logic         crossing_half;
  logic         crossing_toggle_seen;
  logic         crossing_new;
  logic [11:0]  crossing_syndrome1;
  logic [11:0]  crossing_syndrome2;
  logic [11:0]  crossing_log1;
  logic [11:0]  crossing_log2;

  logic         syndrome_clk;
  logic         syndrome_new;
  logic [101:0] syndrome_payload;
  logic [11:0]  syndrome1;
  logic [11:0]  syndrome2;
  logic [11:0]  syndrome_log1;
  logic [11:0]  syndrome_log2;
  logic         syndrome_valid;
  logic         syndrome_header_error;
  logic         syndrome_half;
  logic [2:0]   syndrome_age;
  logic [101:0] located_payload;
  logic [2:0]   located_corrected;
  logic [2:0]   located_uncorrectable;

  logic         correct_clk;
  logic [101:0] correct_payload;
  logic         correct_valid;
  logic         correct_header_error;
  logic         correct_half;
  logic         correct_fresh;
  logic [2:0]   correct_age;
  logic [101:0] payload;
  logic         history_complete;

  logic [113:0] entry;
  logic [63:0]  write_upper;
  logic [63:0]  write_lower;
  logic         write_slot;
  logic [2:0]   write_address_low;
  logic         core_half;
  logic         core_settled;

  // -------------------------------------------------------------------------
  // Word domain
  // -------------------------------------------------------------------------

  frame_aligner u_aligner (
    .clk                   (clk_word),
    .rst_n                 (rst_word_n),
    .clocked_rst_n         (word_clocked_rst_n),
    .chip_rst_n            (word_chip_rst_n),
    .scan_en               (scan_en),
    .rate_half             (rate_half_word),
    .phy_rx_data           (phy_rx_data),
    .phy_bitslip           (phy_bitslip),
    .bx_word               (bx_word),
    .transfer_frame        (transfer_frame),
    .transfer_toggle       (transfer_toggle),
    .transfer_valid        (transfer_valid),
    .transfer_header_error (transfer_header_error),
    .transfer_half         (transfer_half),
    .status                (status),
    .header_error          (header_error),
    .lock_acquired         (lock_acquired)
  );

  // -------------------------------------------------------------------------
  // Crossing into the core domain
  // -------------------------------------------------------------------------

  // Sampled at every core edge with nothing in between. The word and core
  // clocks share the BX edges, so this is a timed path and not a synchronizer.
  // It stays on the free core clock, because the only enable that could
  // select its loads is the word domain's toggle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      crossing_frame        <= '0;
      crossing_toggle       <= 1'b0;
      crossing_valid        <= 1'b0;
      crossing_header_error <= 1'b0;
      crossing_half         <= 1'b0;
      crossing_toggle_seen  <= 1'b0;
    end else begin
      crossing_frame        <= transfer_frame;
      crossing_toggle       <= transfer_toggle;
      crossing_valid        <= transfer_valid;
      crossing_header_error <= transfer_header_error;
      crossing_half         <= transfer_half;
      crossing_toggle_seen  <= crossing_toggle;
    end
  end

  assign crossing_new = (crossing_toggle != crossing_toggle_seen);

  // -------------------------------------------------------------------------
  // Syndrome stage
  // -------------------------------------------------------------------------

  rs15_syndrome u_syndrome (
    .frame     (crossing_frame),
    .half      (crossing_half),
    .syndrome1 (crossing_syndrome1),
    .syndrome2 (crossing_syndrome2),
    .log1      (crossing_log1),
    .log2      (crossing_log2)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      syndrome_new <= 1'b0;
      syndrome_age <= 3'd0;
    end else begin
      syndrome_new <= crossing_new;
      if (crossing_new) begin
        syndrome_age <= 3'd1;
      end else if (syndrome_age != 3'd7) begin
        syndrome_age <= syndrome_age + 3'd1;
      end
    end
  end

  clock_gate u_syndrome_gate (
    .clk       (clk_core),
    .enable    (!rst_core_n || crossing_new),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      syndrome_payload      <= '0;
      syndrome1             <= '0;
      syndrome2             <= '0;
      syndrome_log1         <= '0;
      syndrome_log2         <= '0;
      syndrome_valid        <= 1'b0;
      syndrome_header_error <= 1'b0;
      syndrome_half         <= 1'b0;
    end else begin
      syndrome_payload      <= crossing_half ? {56'd0, crossing_frame[61:16]} : crossing_frame[125:24];
      syndrome1             <= crossing_syndrome1;
      syndrome2             <= crossing_syndrome2;
      syndrome_log1         <= crossing_log1;
      syndrome_log2         <= crossing_log2;
      syndrome_valid        <= crossing_valid;
      syndrome_header_error <= crossing_header_error;
      syndrome_half         <= crossing_half;
    end
  end

  // -------------------------------------------------------------------------
  // Correct stage
  // -------------------------------------------------------------------------

  rs15_correct u_correct (
    .payload           (syndrome_payload),
    .half              (syndrome_half),
    .syndrome1         (syndrome1),
    .syndrome2         (syndrome2),
    .log1              (syndrome_log1),
    .log2              (syndrome_log2),
    .corrected_payload (located_payload),
    .corrected         (located_corrected),
    .uncorrectable     (located_uncorrectable)
  );

  // The stage holds its frame until the next one. Fresh marks a frame not
  // yet written, and a load in the same cycle as the write slot keeps it.
  // A frame loaded before the descrambler holds 58 bits of line history
  // since the core reset is marked invalid, because part of its payload
  // would not be recovered.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      correct_fresh <= 1'b0;
      correct_age   <= 3'd0;
      frame_decoded <= 1'b0;
    end else begin
      frame_decoded <= syndrome_new && syndrome_valid;
      if (syndrome_new) begin
        correct_fresh <= 1'b1;
        correct_age   <= (syndrome_age == 3'd7) ? syndrome_age : syndrome_age + 3'd1;
      end else begin
        if (write_slot) begin
          correct_fresh <= 1'b0;
        end
        if (correct_age != 3'd7) begin
          correct_age <= correct_age + 3'd1;
        end
      end
    end
  end

  // Shared with the descrambler's history, which advances with the stage
  clock_gate u_correct_gate (
    .clk       (clk_core),
    .enable    (!rst_core_n || syndrome_new),
    .scan_en   (scan_en),
    .gated_clk (correct_clk)
  );

  always_ff @(posedge correct_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      correct_payload      <= '0;
      rs_corrected         <= 3'd0;
      rs_uncorrectable     <= 3'd0;
      correct_valid        <= 1'b0;
      correct_header_error <= 1'b0;
      correct_half         <= 1'b0;
    end else begin
      correct_payload      <= located_payload;
      rs_corrected         <= located_corrected;
      rs_uncorrectable     <= located_uncorrectable;
      correct_valid        <= syndrome_valid && history_complete;
      correct_header_error <= syndrome_header_error;
      correct_half         <= syndrome_half;
    end
  end

  // -------------------------------------------------------------------------
  // Entry and latency buffer
  // -------------------------------------------------------------------------

  descrambler58 u_descrambler (
    .clk              (clk_core),
    .advance_clk      (correct_clk),
    .rst_n            (rst_core_n),
    .advance          (syndrome_new),
    .half             (correct_half),
    .scrambled        (correct_payload),
    .payload          (payload),
    .history_complete (history_complete)
  );

  // A frame of the other rate is still in flight after a rate change, and
  // the new write delay would file it under the wrong BX, so it is dropped.
  // Until the core clock has settled at the requested rate a frame may have
  // been held up by the mux switch, so nothing valid is written either.
  assign entry = (correct_fresh && correct_valid && core_settled && correct_half == core_half)
               ? {correct_valid, correct_half, correct_header_error, rs_corrected,
                  rs_uncorrectable, write_address_low, payload}
               : '0;

  secded_encode u_encode_upper (
    .data (entry[113:57]),
    .code (write_upper)
  );

  secded_encode u_encode_lower (
    .data (entry[56:0]),
    .code (write_lower)
  );

  latency_buffer u_buffer (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .rate_request      (rate_half_core),
    .bx_core           (bx_core),
    .bx_count          (bx_count),
    .latency           (latency),
    .write_upper       (write_upper),
    .write_lower       (write_lower),
    .rate_half         (core_half),
    .rate_settled      (core_settled),
    .write_slot        (write_slot),
    .write_address_low (write_address_low),
    .read_data         (rd_data)
  );

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // The age counts core cycles since the crossing capture, and the write
  // edge adds one. At full rate a frame launched in word phase 0 waits one
  // extra core cycle for its slot, hence five there and four at half rate.
  // Armed one cycle after the reset releases, because a simulation that
  // starts with the reset low resets the registers only at the first edge.
  valid_write_age : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !($past(rst_core_n) && write_slot && entry[113]) || (correct_age < (correct_half ? 3'd4 : 3'd5))
  );

endmodule
