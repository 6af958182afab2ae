// ===========================================================================
// crc32_d64.sv : pipelined CRC-32 over one 64-bit word per cycle
// ===========================================================================

module crc32_d64
  import top_crc_pkg::*;
#(
  parameter logic [31:0] INIT = 32'hFFFF_FFFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        data_valid,
  input  logic        data_first,
  input  logic [63:0] data,
  output logic [31:0] crc_state
);

  // Contribution of the initial state to the first word
  localparam logic [31:0] INIT_TERM = crc32_step(INIT, 64'h0);

  logic        term_clk;
  logic        state_clk;
  logic [31:0] data_term;
  logic        term_valid;
  logic        term_first;

  // The data term is taken a cycle ahead, so the loop through the state
  // holds only the 32-bit shift matrix.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= data_valid;
      term_first <= data_first;
    end
  end

  // Each gate here stays open while its reset is asserted. A synchronized
  // reset that starts low in simulation makes no edge, and the registers
  // then take their reset value at clock edges only.
  clock_gate u_term_gate (
    .clk       (clk),
    .enable    (!rst_n || data_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_term <= 32'h0;
    end else begin
      data_term <= crc32_step(32'h0, data);
    end
  end

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (!rst_n || term_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= INIT;
    end else begin
      crc_state <= (term_first ? INIT_TERM : crc32_step(crc_state, 64'h0)) ^ data_term;
    end
  end

endmodule
