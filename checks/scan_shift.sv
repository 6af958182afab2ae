// ===========================================================================
// scan_shift.sv : scan shift testbench of a routed level
// ===========================================================================

`timescale 1ns/1ps

`include "scan_chains.svh"

module scan_shift_tb;

  localparam int  CHAINS                = 8;
  localparam int  CHAIN_LENGTH [CHAINS] = `SCAN_LENGTHS;
  localparam time PERIOD                = 40ns;

  // Each flush phase covers the longest chain
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int PHASE  = longest_chain();
  localparam int CYCLES = 4 * PHASE;

  logic              test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  bit stream         [CHAINS][CYCLES];
  int mismatches     [CHAINS][3];
  int first_mismatch [CHAINS];

  // -------------------------------------------------------------------------
  // Level under test
  // -------------------------------------------------------------------------

`ifdef SCAN_LEVEL_TOP

  // The PLL clocks stay low, because the test-clock muxes pass test_clk alone
  // while test_mode is high
  daq_top dut (
    .clk_160        (1'b0),
    .clk_120        (1'b0),
    .clk_80         (1'b0),
    .ring_clk       (1'b0),
    .test_clk       (test_clk),
    .rate_half      (1'b0),
    .rst_word_n     (1'b1),
    .rst_core_n     (1'b1),
    .rst_tx_n       (1'b1),
    .rst_ring_n     (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy_rx_data    ('0),
    .phy_bitslip    (),
    .phy_tx_data    (),
    .ro_data        (),
    .ro_valid       (),
    .ro_last        (),
    .ro_ready       (1'b0),
    .ro_rate_half   (),
    .fc_data        ('0),
    .fc_strobe      (1'b0),
    .fc_busy        (),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid ()
  );

`else

  // The top's test-clock muxes put test_clk on all four partition clocks
  link_pair dut (
    .clk_word       (test_clk),
    .clk_core       (test_clk),
    .clk_tx         (test_clk),
    .clk_ring       (test_clk),
    .rst_word_n     (1'b1),
    .rst_core_n     (1'b1),
    .rst_tx_n       (1'b1),
    .rst_ring_n     (1'b1),
    .rate_half      (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy_rx_data    ('0),
    .phy_bitslip    (),
    .phy_tx_data    (),
    .bx_word        (1'b0),
    .bx_core        (1'b0),
    .bx_count       ('0),
    .fc_data        ('0),
    .fc_strobe      (1'b0),
    .rd_data        (),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid ()
  );

`endif

  // -------------------------------------------------------------------------
  // Streams
  // -------------------------------------------------------------------------

  // Zeros, then ones, then a pseudo-random pattern of a 32-bit LFSR seeded
  // differently for every chain
  task automatic make_streams();
    bit [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < PHASE)
          stream[chain][cycle] = 1'b0;
        else if (cycle < 2 * PHASE)
          stream[chain][cycle] = 1'b1;
        else begin
          stream[chain][cycle] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // scan_in changes a quarter period before the rising edge, and scan_out is
  // sampled a quarter period before the falling edge, away from both edges
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 4);
      test_clk = 1'b1;
      #(PERIOD / 4);

      // After cycle + 1 edges, bit cycle + 1 - length is at the output
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent = cycle + 1 - CHAIN_LENGTH[chain];
        if (sent >= 0 && scan_out[chain] !== stream[chain][sent]) begin
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle + 1;
          mismatches[chain][sent < 2 * PHASE ? sent / PHASE : 2]++;
        end
      end

      #(PERIOD / 4);
      test_clk = 1'b0;
      #(PERIOD / 4);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  initial begin
    int failed;

    failed = 0;
    foreach (first_mismatch[chain])
      first_mismatch[chain] = -1;
    make_streams();
    shift();

    // Mismatches are counted by the phase of the bit sent
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_mismatch[chain] < 0)
        $display("chain %0d  length %5d  zeros %5d  ones %5d  pattern %5d  PASS",
                 chain, CHAIN_LENGTH[chain], 0, 0, 0);
      else begin
        $display("chain %0d  length %5d  zeros %5d  ones %5d  pattern %5d  first after edge %0d  FAIL",
                 chain, CHAIN_LENGTH[chain], mismatches[chain][0], mismatches[chain][1],
                 mismatches[chain][2], first_mismatch[chain]);
        failed++;
      end
    end

    if (failed != 0)
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
