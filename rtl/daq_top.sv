// ===========================================================================
// daq_top.sv : eight-link receiver top around four link pairs
// ===========================================================================

module daq_top (
  input  logic         clk_160,
  input  logic         clk_120,
  input  logic         clk_80,
  input  logic         ring_clk,
  input  logic         test_clk,
  input  logic         rate_half,
  input  logic         rst_word_n,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [255:0] phy_rx_data,
  output logic [7:0]   phy_bitslip,
  output logic [255:0] phy_tx_data,
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,
  output logic         ro_rate_half,
  input  logic [15:0]  fc_data,
  input  logic         fc_strobe,
  output logic         fc_busy,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  logic          word_functional;
  logic          core_functional;
  logic          tx_functional;
  logic          clk_word;
  logic          clk_core;
  logic          clk_tx;
  logic          clk_ring;
  logic          core_enable_full;
  logic          core_enable_half;

  logic          chip_rst_n;
  logic          core_rst_n;
  logic          tx_rst_n;
  logic          ring_rst_n;
  logic          core_clocked_rst_n;
  logic          tx_clocked_rst_n;
  logic          word_chip_rst_n;
  logic          core_chip_rst_n;
  logic          tx_chip_rst_n;

  logic [15:0]   pair_fc_data;
  logic          pair_fc_strobe;
  logic [8:0]    bx_count_next;
  logic [23:0]   event_number;
  logic [2:0]    queue_read_pointer;
  logic          queue_aligned;
  logic [2:0]    queue_write_pointer;
  logic [2:0]    queue_dropped;
  logic [8:0]    head_capture;
  logic [23:0]   head_event;
  logic [11:0]   head_bx;
  logic          head_lost;
  logic          busy;

  logic          bx_word;
  logic          bx_core;
  logic [8:0]    bx_count;
  logic          core_measured;
  logic          core_bx_seen;

  logic [1023:0] rd_data;
  logic          space_ok;
  logic [9:0]    event_base;
  logic          event_start;
  logic          write_enable;
  logic [9:0]    write_address;
  logic [63:0]   write_data;
  logic          event_done;
  logic          queue_full;
  logic [3:0]    l1a_lost;
  logic [9:0]    busy_level;
  logic [10:0]   derandomizer_words;
  logic          head_valid;
  logic [63:0]   head_data;
  logic          head_last;
  logic          head_pop;
  logic          readout_paused;
  logic          rate_switching;

  logic [7:0]    ring_data [5];
  logic          ring_valid [5];
  logic [7:0]    reg_address;
  logic          reg_write;
  logic [31:0]   reg_write_data;
  logic [31:0]   reg_read_data;
  logic          reg_known;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  // Low only while every domain reset is asserted, as at power-up. The rate
  // muxes, the rate control, the BX phase trackers and the L1A queue run on
  // through the reset of a single domain, so that the domain leaves reset on
  // the second edge of a running clock and finds its markers in place.
  assign chip_rst_n = rst_word_n | rst_core_n | rst_tx_n | rst_ring_n;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_mux_glitchfree u_word_mux (
    .clk_a     (clk_160),
    .clk_b     (clk_80),
    .rst_n     (chip_rst_n),
    .test_mode (test_mode),
    .select    (rate_half),
    .clk_out   (word_functional),
    .enable_a  (),
    .enable_b  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  clock_test_mux u_word_test_mux (
    .clk_functional (word_functional),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_word)
  );

  // The core rate changes only when the readout has paused
  clock_mux_glitchfree u_core_mux (
    .clk_a     (clk_120),
    .clk_b     (clk_80),
    .rst_n     (chip_rst_n),
    .test_mode (test_mode),
    .select    (ro_rate_half),
    .clk_out   (core_functional),
    .enable_a  (core_enable_full),
    .enable_b  (core_enable_half)
  );

  clock_test_mux u_core_test_mux (
    .clk_functional (core_functional),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_core)
  );

  clock_root_gate u_tx_gate (
    .clk_in  (clk_80),
    .clk_out (tx_functional)
  );

  clock_test_mux u_tx_test_mux (
    .clk_functional (tx_functional),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_tx)
  );

  clock_test_mux u_ring_test_mux (
    .clk_functional (ring_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_ring)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync_dual u_reset_core (
    .clk           (clk_core),
    .rst_in_n      (rst_core_n),
    .chip_rst_n    (chip_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (core_rst_n),
    .rst_clocked_n (core_clocked_rst_n)
  );

  reset_sync_dual u_reset_tx (
    .clk           (clk_tx),
    .rst_in_n      (rst_tx_n),
    .chip_rst_n    (chip_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (tx_rst_n),
    .rst_clocked_n (tx_clocked_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  reset_sync u_reset_word_chip (
    .clk       (clk_word),
    .rst_in_n  (chip_rst_n),
    .test_mode (test_mode),
    .rst_out_n (word_chip_rst_n)
  );

  reset_sync u_reset_core_chip (
    .clk       (clk_core),
    .rst_in_n  (chip_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_chip_rst_n)
  );

  reset_sync u_reset_tx_chip (
    .clk       (clk_tx),
    .rst_in_n  (chip_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_chip_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Fast commands and BX markers
  // ---------------------------------------------------------------------------

  fast_command u_fast_command (
    .clk                 (clk_tx),
    .rst_n               (tx_rst_n),
    .clocked_rst_n       (tx_clocked_rst_n),
    .chip_rst_n          (tx_chip_rst_n),
    .queue_rst_n         (tx_chip_rst_n),
    .scan_en             (scan_en),
    .fc_data             (fc_data),
    .fc_strobe           (fc_strobe),
    .fc_data_sampled     (pair_fc_data),
    .fc_strobe_sampled   (pair_fc_strobe),
    .bx_count_next       (bx_count_next),
    .event_number        (event_number),
    .queue_read_pointer  (queue_read_pointer),
    .queue_aligned       (queue_aligned),
    .queue_write_pointer (queue_write_pointer),
    .queue_dropped       (queue_dropped),
    .head_capture        (head_capture),
    .head_event          (head_event),
    .head_bx             (head_bx),
    .head_lost           (head_lost),
    .busy                (busy),
    .fc_busy             (fc_busy)
  );

  bx_markers u_markers (
    .clk_word      (clk_word),
    .rst_word_n    (word_chip_rst_n),
    .clk_core      (clk_core),
    .rst_core_n    (core_chip_rst_n),
    .scan_en       (scan_en),
    .bx_count_next (bx_count_next),
    .bx_word       (bx_word),
    .bx_core       (bx_core),
    .bx_count      (bx_count),
    .core_measured (core_measured),
    .core_bx_seen  (core_bx_seen)
  );

  // ---------------------------------------------------------------------------
  // Partitions, west to east
  // ---------------------------------------------------------------------------

  /* verilator lint_off PINCONNECTEMPTY */
  link_pair u_pair0 (
    .clk_word       (clk_word),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .rate_half      (rate_half),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (),
    .phy_rx_data    (phy_rx_data[63:0]),
    .phy_bitslip    (phy_bitslip[1:0]),
    .phy_tx_data    (phy_tx_data[63:0]),
    .bx_word        (bx_word),
    .bx_core        (bx_core),
    .bx_count       (bx_count),
    .fc_data        (pair_fc_data),
    .fc_strobe      (pair_fc_strobe),
    .rd_data        (rd_data[255:0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1])
  );

  link_pair u_pair1 (
    .clk_word       (clk_word),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .rate_half      (rate_half),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (),
    .phy_rx_data    (phy_rx_data[127:64]),
    .phy_bitslip    (phy_bitslip[3:2]),
    .phy_tx_data    (phy_tx_data[127:64]),
    .bx_word        (bx_word),
    .bx_core        (bx_core),
    .bx_count       (bx_count),
    .fc_data        (pair_fc_data),
    .fc_strobe      (pair_fc_strobe),
    .rd_data        (rd_data[511:256]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2])
  );

  link_pair u_pair2 (
    .clk_word       (clk_word),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .rate_half      (rate_half),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (),
    .phy_rx_data    (phy_rx_data[191:128]),
    .phy_bitslip    (phy_bitslip[5:4]),
    .phy_tx_data    (phy_tx_data[191:128]),
    .bx_word        (bx_word),
    .bx_core        (bx_core),
    .bx_count       (bx_count),
    .fc_data        (pair_fc_data),
    .fc_strobe      (pair_fc_strobe),
    .rd_data        (rd_data[767:512]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3])
  );

  link_pair u_pair3 (
    .clk_word       (clk_word),
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .rst_word_n     (rst_word_n),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_ring_n     (rst_ring_n),
    .rate_half      (rate_half),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'd0),
    .scan_out       (),
    .phy_rx_data    (phy_rx_data[255:192]),
    .phy_bitslip    (phy_bitslip[7:6]),
    .phy_tx_data    (phy_tx_data[255:192]),
    .bx_word        (bx_word),
    .bx_core        (bx_core),
    .bx_count       (bx_count),
    .fc_data        (pair_fc_data),
    .fc_strobe      (pair_fc_strobe),
    .rd_data        (rd_data[1023:768]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Events and readout
  // ---------------------------------------------------------------------------

  event_builder u_builder (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .clocked_rst_n       (core_clocked_rst_n),
    .chip_rst_n          (core_chip_rst_n),
    .scan_en             (scan_en),
    .core_bx_seen        (core_bx_seen),
    .core_measured       (core_measured),
    .core_half           (ro_rate_half),   // the markers' measured rate is wrong after a transmit reset
    .switching           (rate_switching),
    .bx_count_next       (bx_count_next),
    .queue_write_pointer (queue_write_pointer),
    .queue_dropped       (queue_dropped),
    .head_capture        (head_capture),
    .head_event          (head_event),
    .head_bx             (head_bx),
    .head_lost           (head_lost),
    .queue_read_pointer  (queue_read_pointer),
    .queue_aligned       (queue_aligned),
    .rd_data             (rd_data),
    .space_ok            (space_ok),
    .event_base          (event_base),
    .event_start         (event_start),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .event_done          (event_done),
    .queue_full          (queue_full),
    .l1a_lost            (l1a_lost)
  );

  derandomizer u_derandomizer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clocked_rst_n (core_clocked_rst_n),
    .chip_rst_n    (core_chip_rst_n),
    .scan_en       (scan_en),
    .event_start   (event_start),
    .event_base    (event_base),
    .space_ok      (space_ok),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .event_done    (event_done),
    .head_pop      (head_pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .busy_level    (busy_level),
    .queue_full    (queue_full),
    .busy          (busy),
    .words         (derandomizer_words)
  );

  readout_stream u_stream (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pause      (readout_paused),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .head_pop   (head_pop),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready)
  );

  top_rate_control u_rate_control (
    .clk            (clk_core),
    .rst_n          (core_chip_rst_n),
    .scan_en        (scan_en),
    .rate_half      (rate_half),
    .enable_full    (core_enable_full),
    .enable_half    (core_enable_half),
    .bx_count       (bx_count),
    .ro_valid       (ro_valid),
    .core_rate_half (ro_rate_half),
    .pause          (readout_paused),
    .switching      (rate_switching)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  /* verilator lint_off PINCONNECTEMPTY */
  ring_node u_ring (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_data[0]),
    .out_valid      (ring_valid[0]),
    .reg_address    (reg_address),
    .reg_read       (),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_known      (reg_known)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  top_regs u_regs (
    .clk_ring           (clk_ring),
    .rst_ring_n         (ring_rst_n),
    .reg_address        (reg_address),
    .reg_write          (reg_write),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_known          (reg_known),
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .event_done         (event_done),
    .l1a_lost           (l1a_lost),
    .core_half          (ro_rate_half),
    .readout_paused     (readout_paused),
    .derandomizer_words (derandomizer_words),
    .busy_level         (busy_level),
    .clk_tx             (clk_tx),
    .rst_tx_n           (tx_rst_n),
    .fc_busy            (fc_busy),
    .last_event         (event_number)
  );

  assign ring_out_data  = ring_data[4];
  assign ring_out_valid = ring_valid[4];

endmodule
