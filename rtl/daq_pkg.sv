// ===========================================================================
// daq_pkg.sv : shared sizes and codes of the link receiver
// ===========================================================================

package daq_pkg;

  // Sizing
  parameter int HEADER_OFFSETS = 128;

  // Frames
  parameter int FULL_FRAME_BITS = 128;
  parameter int HALF_FRAME_BITS = 64;
  parameter int FULL_PAYLOAD_BITS = 102;
  parameter int HALF_PAYLOAD_BITS = 46;
  parameter logic [1:0] UPLINK_HEADER = 2'b10;
  parameter logic [3:0] DOWNLINK_HEADER = 4'b1001;

  // Alignment
  parameter int LOCK_MATCHES = 16;
  parameter int CONFIRM_FRAMES = 4;
  parameter int UNLOCK_MISSES = 4;
  parameter int BITSLIP_SETTLE = 4;

  // Latency buffer entry
  parameter int ENTRY_BITS = 114;
  parameter int MAX_LATENCY = 500;
  parameter int READ_DELAY_BX = 4;
  parameter int WRITE_DELAY_FULL_BX = 2;
  parameter int WRITE_DELAY_HALF_BX = 3;

  // Events
  parameter int EVENT_WORDS = 18;
  parameter logic [7:0] EVENT_HEADER_MARK = 8'hA5;
  parameter logic [7:0] EVENT_TRAILER_MARK = 8'h5A;
  parameter int DERAND_WORDS = 1024;
  parameter int BUSY_LEVEL_DEFAULT = 916;

  // Ring
  parameter int RING_PACKET_BYTES = 7;
  parameter logic [31:0] PAIR_ID = 32'h4C50_0100;
  parameter logic [31:0] TOP_ID = 32'h4454_0100;

endpackage
