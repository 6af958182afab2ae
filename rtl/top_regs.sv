// ===========================================================================
// top_regs.sv : register set of the top ring node
// ===========================================================================

module top_regs
  import daq_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_read_data,
  output logic        reg_known,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        event_done,
  input  logic [3:0]  l1a_lost,
  input  logic        core_half,
  input  logic        readout_paused,
  input  logic [10:0] derandomizer_words,
  output logic [9:0]  busy_level,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        fc_busy,
  input  logic [23:0] last_event
);

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_BUSY_LEVEL = 8'h01;
  localparam logic [7:0] ADDRESS_L1A_COUNT  = 8'h02;
  localparam logic [7:0] ADDRESS_EVENTS     = 8'h03;
  localparam logic [7:0] ADDRESS_L1A_LOST   = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h05;
  localparam logic [7:0] ADDRESS_CLEAR      = 8'h06;

  logic [9:0]  level_shadow;
  logic        level_written;
  logic        level_load;
  logic        clear_request;
  logic        clear_core;

  logic [31:0] events;
  logic [15:0] lost;
  logic [60:0] core_status;
  logic [60:0] core_copy;
  logic [24:0] tx_status;
  logic [24:0] tx_copy;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  // The load follows one cycle after the new level, as the transfer asks
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      level_shadow  <= 10'(BUSY_LEVEL_DEFAULT);
      level_written <= 1'b0;
      level_load    <= 1'b0;
    end else begin
      level_written <= reg_write && reg_address == ADDRESS_BUSY_LEVEL;
      level_load    <= level_written;
      if (reg_write && reg_address == ADDRESS_BUSY_LEVEL) begin
        level_shadow <= reg_write_data[9:0];
      end
    end
  end

  assign clear_request = reg_write && reg_address == ADDRESS_CLEAR && reg_write_data[0];

  always_comb begin
    case (reg_address)
      ADDRESS_ID:         reg_read_data = TOP_ID;
      ADDRESS_BUSY_LEVEL: reg_read_data = {22'd0, level_shadow};
      ADDRESS_L1A_COUNT:  reg_read_data = {8'd0, tx_copy[23:0]};
      ADDRESS_EVENTS:     reg_read_data = core_copy[60:29];
      ADDRESS_L1A_LOST:   reg_read_data = {16'd0, core_copy[28:13]};
      ADDRESS_STATUS:     reg_read_data = {18'd0, core_copy[12:2], core_copy[1], tx_copy[24], core_copy[0]};
      default:            reg_read_data = 32'd0;
    endcase
  end

  assign reg_known = (reg_address <= ADDRESS_CLEAR);

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  config_load #(
    .WIDTH       (10),
    .RESET_VALUE (10'(BUSY_LEVEL_DEFAULT))
  ) u_busy_level (
    .src_clk   (clk_ring),
    .src_rst_n (rst_ring_n),
    .src_data  (level_shadow),
    .src_load  (level_load),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_data  (busy_level)
  );

  pulse_sync u_clear (
    .src_clk   (clk_ring),
    .src_rst_n (rst_ring_n),
    .src_pulse (clear_request),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_pulse (clear_core)
  );

  // Events built, and L1As lost (saturating)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      events <= 32'd0;
      lost   <= 16'd0;
    end else if (clear_core) begin
      events <= 32'd0;
      lost   <= 16'd0;
    end else begin
      if (event_done) begin
        events <= events + 32'd1;
      end
      lost <= (lost > 16'hFFFF - {12'd0, l1a_lost}) ? 16'hFFFF : lost + {12'd0, l1a_lost};
    end
  end

  assign core_status = {events, lost, derandomizer_words, readout_paused, core_half};

  status_snapshot #(
    .WIDTH (61)
  ) u_core_status (
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_data  (core_status),
    .dst_clk   (clk_ring),
    .dst_rst_n (rst_ring_n),
    .dst_data  (core_copy)
  );

  // ---------------------------------------------------------------------------
  // Transmit side
  // ---------------------------------------------------------------------------

  assign tx_status = {fc_busy, last_event};

  status_snapshot #(
    .WIDTH (25)
  ) u_tx_status (
    .src_clk   (clk_tx),
    .src_rst_n (rst_tx_n),
    .src_data  (tx_status),
    .dst_clk   (clk_ring),
    .dst_rst_n (rst_ring_n),
    .dst_data  (tx_copy)
  );

endmodule
