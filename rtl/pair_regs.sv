// ===========================================================================
// pair_regs.sv : partition register file and its domain crossings
// ===========================================================================

module pair_regs (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_word,
  input  logic        rst_word_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_tx,
  input  logic        rst_tx_n,

  // Ring node
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_known,

  // Word domain
  input  logic [12:0] status_a,
  input  logic [12:0] status_b,
  input  logic [15:0] header_errors_a,
  input  logic [15:0] header_errors_b,
  input  logic [15:0] locks_a,
  input  logic [15:0] locks_b,
  output logic        clear_word,

  // Core domain
  input  logic [15:0] corrected_a,
  input  logic [15:0] corrected_b,
  input  logic [15:0] uncorrectable_a,
  input  logic [15:0] uncorrectable_b,
  output logic [8:0]  latency_a,
  output logic [8:0]  latency_b,
  output logic        clear_core,

  // Transmit domain
  output logic [7:0]  link_ctrl
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_LINK_CTRL   = 8'h01;
  localparam logic [7:0] ADDRESS_LATENCY_A   = 8'h02;
  localparam logic [7:0] ADDRESS_LATENCY_B   = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS_A    = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS_B    = 8'h05;
  localparam logic [7:0] ADDRESS_HDR_ERR_A   = 8'h06;
  localparam logic [7:0] ADDRESS_HDR_ERR_B   = 8'h07;
  localparam logic [7:0] ADDRESS_RS_CORR_A   = 8'h08;
  localparam logic [7:0] ADDRESS_RS_CORR_B   = 8'h09;
  localparam logic [7:0] ADDRESS_RS_UNCORR_A = 8'h0A;
  localparam logic [7:0] ADDRESS_RS_UNCORR_B = 8'h0B;
  localparam logic [7:0] ADDRESS_LOCKS_A     = 8'h0C;
  localparam logic [7:0] ADDRESS_LOCKS_B     = 8'h0D;
  localparam logic [7:0] ADDRESS_CLEAR       = 8'h0E;

  localparam int WORD_STATUS_BITS = 2 * 13 + 4 * 16;
  localparam int CORE_STATUS_BITS = 4 * 16;

  logic [7:0]                  link_ctrl_shadow;
  logic [8:0]                  latency_a_shadow;
  logic [8:0]                  latency_b_shadow;
  logic [8:0]                  latency_written;
  logic                        link_ctrl_load;
  logic                        latency_load;
  logic                        clear_ring;
  logic [WORD_STATUS_BITS-1:0] word_status;
  logic [CORE_STATUS_BITS-1:0] core_status;
  logic [12:0]                 status_a_copy;
  logic [12:0]                 status_b_copy;
  logic [15:0]                 header_errors_a_copy;
  logic [15:0]                 header_errors_b_copy;
  logic [15:0]                 locks_a_copy;
  logic [15:0]                 locks_b_copy;
  logic [15:0]                 corrected_a_copy;
  logic [15:0]                 corrected_b_copy;
  logic [15:0]                 uncorrectable_a_copy;
  logic [15:0]                 uncorrectable_b_copy;

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  // Only the field's own bits count: the bits above it are ignored
  assign latency_written = (reg_write_data[8:0] > 9'(daq_pkg::MAX_LATENCY))
                         ? 9'(daq_pkg::MAX_LATENCY)
                         : reg_write_data[8:0];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      link_ctrl_shadow <= 8'd0;
      latency_a_shadow <= 9'd0;
      latency_b_shadow <= 9'd0;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_LINK_CTRL) begin
        link_ctrl_shadow <= reg_write_data[7:0];
      end
      if (reg_address == ADDRESS_LATENCY_A) begin
        latency_a_shadow <= latency_written;
      end
      if (reg_address == ADDRESS_LATENCY_B) begin
        latency_b_shadow <= latency_written;
      end
    end
  end

  // Loads follow the shadow update by one cycle
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      link_ctrl_load <= 1'b0;
      latency_load   <= 1'b0;
    end else begin
      link_ctrl_load <= reg_write && reg_address == ADDRESS_LINK_CTRL;
      latency_load   <= reg_write
                        && (reg_address == ADDRESS_LATENCY_A || reg_address == ADDRESS_LATENCY_B);
    end
  end

  config_load #(
    .WIDTH (8)
  ) u_link_ctrl_load (
    .src_clk   (clk_ring),
    .src_rst_n (rst_ring_n),
    .src_data  (link_ctrl_shadow),
    .src_load  (link_ctrl_load),
    .dst_clk   (clk_tx),
    .dst_rst_n (rst_tx_n),
    .dst_data  (link_ctrl)
  );

  config_load #(
    .WIDTH (18)
  ) u_latency_load (
    .src_clk   (clk_ring),
    .src_rst_n (rst_ring_n),
    .src_data  ({latency_b_shadow, latency_a_shadow}),
    .src_load  (latency_load),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_data  ({latency_b, latency_a})
  );

  // -------------------------------------------------------------------------
  // Counter clear
  // -------------------------------------------------------------------------

  assign clear_ring = reg_write && reg_address == ADDRESS_CLEAR && reg_write_data[0];

  pulse_sync u_clear_word (
    .src_clk   (clk_ring),
    .src_rst_n (rst_ring_n),
    .src_pulse (clear_ring),
    .dst_clk   (clk_word),
    .dst_rst_n (rst_word_n),
    .dst_pulse (clear_word)
  );

  pulse_sync u_clear_core (
    .src_clk   (clk_ring),
    .src_rst_n (rst_ring_n),
    .src_pulse (clear_ring),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_pulse (clear_core)
  );

  // -------------------------------------------------------------------------
  // Status snapshots
  // -------------------------------------------------------------------------

  assign word_status = {status_b, status_a, locks_b, locks_a, header_errors_b, header_errors_a};
  assign core_status = {uncorrectable_b, uncorrectable_a, corrected_b, corrected_a};

  status_snapshot #(
    .WIDTH (WORD_STATUS_BITS)
  ) u_word_snapshot (
    .src_clk   (clk_word),
    .src_rst_n (rst_word_n),
    .src_data  (word_status),
    .dst_clk   (clk_ring),
    .dst_rst_n (rst_ring_n),
    .dst_data  ({status_b_copy, status_a_copy, locks_b_copy, locks_a_copy,
                 header_errors_b_copy, header_errors_a_copy})
  );

  status_snapshot #(
    .WIDTH (CORE_STATUS_BITS)
  ) u_core_snapshot (
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_data  (core_status),
    .dst_clk   (clk_ring),
    .dst_rst_n (rst_ring_n),
    .dst_data  ({uncorrectable_b_copy, uncorrectable_a_copy, corrected_b_copy, corrected_a_copy})
  );

  // -------------------------------------------------------------------------
  // Read multiplexer
  // -------------------------------------------------------------------------

  always_comb begin
    reg_known     = 1'b1;
    reg_read_data = 32'd0;
    case (reg_address)
      ADDRESS_ID:          reg_read_data = daq_pkg::PAIR_ID;
      ADDRESS_LINK_CTRL:   reg_read_data[7:0] = link_ctrl_shadow;
      ADDRESS_LATENCY_A:   reg_read_data[8:0] = latency_a_shadow;
      ADDRESS_LATENCY_B:   reg_read_data[8:0] = latency_b_shadow;
      ADDRESS_STATUS_A:    reg_read_data[12:0] = status_a_copy;
      ADDRESS_STATUS_B:    reg_read_data[12:0] = status_b_copy;
      ADDRESS_HDR_ERR_A:   reg_read_data[15:0] = header_errors_a_copy;
      ADDRESS_HDR_ERR_B:   reg_read_data[15:0] = header_errors_b_copy;
      ADDRESS_RS_CORR_A:   reg_read_data[15:0] = corrected_a_copy;
      ADDRESS_RS_CORR_B:   reg_read_data[15:0] = corrected_b_copy;
      ADDRESS_RS_UNCORR_A: reg_read_data[15:0] = uncorrectable_a_copy;
      ADDRESS_RS_UNCORR_B: reg_read_data[15:0] = uncorrectable_b_copy;
      ADDRESS_LOCKS_A:     reg_read_data[15:0] = locks_a_copy;
      ADDRESS_LOCKS_B:     reg_read_data[15:0] = locks_b_copy;
      ADDRESS_CLEAR:       reg_read_data = 32'd0;
      default:             reg_known = 1'b0;
    endcase
  end

endmodule
