// ===========================================================================
// link_counters.sv : error and lock counters of one link
// ===========================================================================

module link_counters (
  input  logic        clk_word,
  input  logic        rst_word_n,
  input  logic        clear_word,
  input  logic        header_error,
  input  logic        lock_acquired,
  output logic [15:0] header_errors,
  output logic [15:0] locks,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clear_core,
  input  logic        frame_decoded,
  input  logic [2:0]  rs_corrected,
  input  logic [2:0]  rs_uncorrectable,
  output logic [15:0] corrected,
  output logic [15:0] uncorrectable
);

  logic [1:0] corrected_increment;
  logic [1:0] uncorrectable_increment;

  // Word domain
  pair_counter u_header_errors (
    .clk       (clk_word),
    .rst_n     (rst_word_n),
    .clear     (clear_word),
    .increment ({1'b0, header_error}),
    .count     (header_errors)
  );

  pair_counter u_locks (
    .clk       (clk_word),
    .rst_n     (rst_word_n),
    .clear     (clear_word),
    .increment ({1'b0, lock_acquired}),
    .count     (locks)
  );

  // Core domain, one count per codeword
  always_comb begin
    corrected_increment     = 2'd0;
    uncorrectable_increment = 2'd0;
    if (frame_decoded) begin
      for (int codeword = 0; codeword < 3; codeword++) begin
        corrected_increment     = corrected_increment + 2'(rs_corrected[codeword]);
        uncorrectable_increment = uncorrectable_increment + 2'(rs_uncorrectable[codeword]);
      end
    end
  end

  pair_counter u_corrected (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .clear     (clear_core),
    .increment (corrected_increment),
    .count     (corrected)
  );

  pair_counter u_uncorrectable (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .clear     (clear_core),
    .increment (uncorrectable_increment),
    .count     (uncorrectable)
  );

endmodule
