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
  input  logic        data_valid,
  input  logic        data_first,
  input  logic [63:0] data,
  output logic [31:0] crc_state
);

  // Contribution of the initial state to the first word
  localparam logic [31:0] INIT_TERM = crc32_step(INIT, 64'h0);

  logic [31:0] data_term;
  logic        term_valid;
  logic        term_first;

  // The data term is taken a cycle ahead, so the loop through the state
  // holds only the 32-bit shift matrix.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_term  <= 32'h0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= data_valid;
      term_first <= data_first;
      if (data_valid) begin
        data_term <= crc32_step(32'h0, data);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= INIT;
    end else if (term_valid) begin
      crc_state <= (term_first ? INIT_TERM : crc32_step(crc_state, 64'h0)) ^ data_term;
    end
  end

endmodule
