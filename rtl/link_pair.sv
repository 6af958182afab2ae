// ===========================================================================
// link_pair.sv : partition serving two links
// ===========================================================================

module link_pair (
  input  logic         clk_word,
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         clk_ring,
  input  logic         rst_word_n,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_ring_n,
  input  logic         rate_half,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [63:0]  phy_rx_data,
  output logic [1:0]   phy_bitslip,
  output logic [63:0]  phy_tx_data,
  input  logic         bx_word,
  input  logic         bx_core,
  input  logic [8:0]   bx_count,
  input  logic [15:0]  fc_data,
  input  logic         fc_strobe,
  output logic [255:0] rd_data,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  logic        chip_rst_n;
  logic        word_rst_n;
  logic        word_clocked_rst_n;
  logic        word_chip_rst_n;
  logic        core_rst_n;
  logic        tx_rst_n;
  logic        ring_rst_n;
  logic        rate_half_word;
  logic        rate_half_core;

  logic [8:0]  latency_a;
  logic [8:0]  latency_b;
  logic [12:0] status_a;
  logic [12:0] status_b;
  logic        header_error_a;
  logic        header_error_b;
  logic        lock_acquired_a;
  logic        lock_acquired_b;
  logic        frame_decoded_a;
  logic        frame_decoded_b;
  logic [2:0]  rs_corrected_a;
  logic [2:0]  rs_corrected_b;
  logic [2:0]  rs_uncorrectable_a;
  logic [2:0]  rs_uncorrectable_b;

  logic        clear_word;
  logic        clear_core;
  logic [15:0] header_errors_a;
  logic [15:0] header_errors_b;
  logic [15:0] locks_a;
  logic [15:0] locks_b;
  logic [15:0] corrected_a;
  logic [15:0] corrected_b;
  logic [15:0] uncorrectable_a;
  logic [15:0] uncorrectable_b;
  logic        counters_word_clk_a;
  logic        counters_word_clk_b;
  logic        counters_core_clk_a;
  logic        counters_core_clk_b;

  logic        frame_start;
  logic [31:0] fc_word;
  logic [7:0]  link_ctrl;

  logic [7:0]  reg_address;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_known;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Resets and rate
  // -------------------------------------------------------------------------

  // Low only while every reset input is low, as at power-up
  assign chip_rst_n = rst_word_n | rst_core_n | rst_tx_n | rst_ring_n;

  reset_sync_dual u_reset_word (
    .clk           (clk_word),
    .rst_in_n      (rst_word_n),
    .chip_rst_n    (chip_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (word_rst_n),
    .rst_clocked_n (word_clocked_rst_n)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_tx (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Clears the aligners' gearbox and transfer registers while every reset
  // is low
  reset_sync u_reset_word_chip (
    .clk       (clk_word),
    .rst_in_n  (chip_rst_n),
    .test_mode (test_mode),
    .rst_out_n (word_chip_rst_n)
  );

  sync_bit u_rate_word (
    .clk   (clk_word),
    .rst_n (word_chip_rst_n),
    .d     (rate_half),
    .q     (rate_half_word)
  );

  sync_bit u_rate_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rate_half),
    .q     (rate_half_core)
  );

  // -------------------------------------------------------------------------
  // Receive paths
  // -------------------------------------------------------------------------

  link_rx u_link_a (
    .clk_word         (clk_word),
    .rst_word_n         (word_rst_n),
    .word_clocked_rst_n (word_clocked_rst_n),
    .word_chip_rst_n    (word_chip_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .rate_half_word   (rate_half_word),
    .rate_half_core   (rate_half_core),
    .scan_en          (scan_en),
    .phy_rx_data      (phy_rx_data[31:0]),
    .phy_bitslip      (phy_bitslip[0]),
    .bx_word          (bx_word),
    .bx_core          (bx_core),
    .bx_count         (bx_count),
    .latency          (latency_a),
    .rd_data          (rd_data[127:0]),
    .status           (status_a),
    .header_error     (header_error_a),
    .lock_acquired    (lock_acquired_a),
    .frame_decoded    (frame_decoded_a),
    .rs_corrected     (rs_corrected_a),
    .rs_uncorrectable (rs_uncorrectable_a)
  );

  link_rx u_link_b (
    .clk_word         (clk_word),
    .rst_word_n         (word_rst_n),
    .word_clocked_rst_n (word_clocked_rst_n),
    .word_chip_rst_n    (word_chip_rst_n),
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .rate_half_word   (rate_half_word),
    .rate_half_core   (rate_half_core),
    .scan_en          (scan_en),
    .phy_rx_data      (phy_rx_data[63:32]),
    .phy_bitslip      (phy_bitslip[1]),
    .bx_word          (bx_word),
    .bx_core          (bx_core),
    .bx_count         (bx_count),
    .latency          (latency_b),
    .rd_data          (rd_data[255:128]),
    .status           (status_b),
    .header_error     (header_error_b),
    .lock_acquired    (lock_acquired_b),
    .frame_decoded    (frame_decoded_b),
    .rs_corrected     (rs_corrected_b),
    .rs_uncorrectable (rs_uncorrectable_b)
  );

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  // A counter adds zero without an event, so each link's counters of a
  // domain share one gate, open on a clear or on any of their events
  clock_gate u_counters_word_gate_a (
    .clk       (clk_word),
    .enable    (!word_rst_n || clear_word || header_error_a || lock_acquired_a),
    .scan_en   (scan_en),
    .gated_clk (counters_word_clk_a)
  );

  clock_gate u_counters_word_gate_b (
    .clk       (clk_word),
    .enable    (!word_rst_n || clear_word || header_error_b || lock_acquired_b),
    .scan_en   (scan_en),
    .gated_clk (counters_word_clk_b)
  );

  clock_gate u_counters_core_gate_a (
    .clk       (clk_core),
    .enable    (!core_rst_n || clear_core || (frame_decoded_a && (rs_corrected_a != 3'd0 || rs_uncorrectable_a != 3'd0))),
    .scan_en   (scan_en),
    .gated_clk (counters_core_clk_a)
  );

  clock_gate u_counters_core_gate_b (
    .clk       (clk_core),
    .enable    (!core_rst_n || clear_core || (frame_decoded_b && (rs_corrected_b != 3'd0 || rs_uncorrectable_b != 3'd0))),
    .scan_en   (scan_en),
    .gated_clk (counters_core_clk_b)
  );

  link_counters u_counters_a (
    .clk_word         (counters_word_clk_a),
    .rst_word_n       (word_rst_n),
    .clear_word       (clear_word),
    .header_error     (header_error_a),
    .lock_acquired    (lock_acquired_a),
    .header_errors    (header_errors_a),
    .locks            (locks_a),
    .clk_core         (counters_core_clk_a),
    .rst_core_n       (core_rst_n),
    .clear_core       (clear_core),
    .frame_decoded    (frame_decoded_a),
    .rs_corrected     (rs_corrected_a),
    .rs_uncorrectable (rs_uncorrectable_a),
    .corrected        (corrected_a),
    .uncorrectable    (uncorrectable_a)
  );

  link_counters u_counters_b (
    .clk_word         (counters_word_clk_b),
    .rst_word_n       (word_rst_n),
    .clear_word       (clear_word),
    .header_error     (header_error_b),
    .lock_acquired    (lock_acquired_b),
    .header_errors    (header_errors_b),
    .locks            (locks_b),
    .clk_core         (counters_core_clk_b),
    .rst_core_n       (core_rst_n),
    .clear_core       (clear_core),
    .frame_decoded    (frame_decoded_b),
    .rs_corrected     (rs_corrected_b),
    .rs_uncorrectable (rs_uncorrectable_b),
    .corrected        (corrected_b),
    .uncorrectable    (uncorrectable_b)
  );

  // -------------------------------------------------------------------------
  // Downlinks
  // -------------------------------------------------------------------------

  pair_fc_capture u_fc_capture (
    .clk_tx      (clk_tx),
    .rst_tx_n    (tx_rst_n),
    .fc_data     (fc_data),
    .fc_strobe   (fc_strobe),
    .frame_start (frame_start),
    .fc_word     (fc_word)
  );

  downlink_tx u_downlink_a (
    .clk_tx      (clk_tx),
    .rst_tx_n    (tx_rst_n),
    .frame_start (frame_start),
    .fc_word     (fc_word),
    .ic          (link_ctrl[1:0]),
    .ec          (link_ctrl[3:2]),
    .phy_tx_data (phy_tx_data[31:0])
  );

  downlink_tx u_downlink_b (
    .clk_tx      (clk_tx),
    .rst_tx_n    (tx_rst_n),
    .frame_start (frame_start),
    .fc_word     (fc_word),
    .ic          (link_ctrl[5:4]),
    .ec          (link_ctrl[7:6]),
    .phy_tx_data (phy_tx_data[63:32])
  );

  // -------------------------------------------------------------------------
  // Register ring
  // -------------------------------------------------------------------------

  /* verilator lint_off PINCONNECTEMPTY */
  ring_node u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .reg_address    (reg_address),
    .reg_read       (),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pair_regs u_regs (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_rst_n),
    .clk_word        (clk_word),
    .rst_word_n      (word_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .clk_tx          (clk_tx),
    .rst_tx_n        (tx_rst_n),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_known       (reg_known),
    .status_a        (status_a),
    .status_b        (status_b),
    .header_errors_a (header_errors_a),
    .header_errors_b (header_errors_b),
    .locks_a         (locks_a),
    .locks_b         (locks_b),
    .clear_word      (clear_word),
    .corrected_a     (corrected_a),
    .corrected_b     (corrected_b),
    .uncorrectable_a (uncorrectable_a),
    .uncorrectable_b (uncorrectable_b),
    .latency_a       (latency_a),
    .latency_b       (latency_b),
    .clear_core      (clear_core),
    .link_ctrl       (link_ctrl)
  );

endmodule
