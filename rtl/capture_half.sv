// ===========================================================================
// capture_half.sv : two capture entries of four links' read data
// ===========================================================================

module capture_half (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   capture,
  input  logic [511:0] rd_data,
  input  logic         read,
  input  logic         read_entry,
  input  logic [2:0]   read_word,
  output logic [63:0]  word
);

  logic [1:0]   entry_clk;
  logic         word_clk;
  logic [511:0] entry [2];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Link j of the half holds words 2j and 2j+1, each a 64-bit SEC-DED code
  for (genvar index = 0; index < 2; index++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || capture[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [511:0] contents;

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        contents <= 512'd0;
      end else begin
        contents <= rd_data;
      end
    end

    assign entry[index] = contents;
  end

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------

  // The gate stays open while the reset is asserted. A synchronized reset
  // that starts low in simulation makes no edge, and the register then takes
  // its reset value at clock edges only.
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (!rst_n || read),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 64'd0;
    end else begin
      word <= entry[read_entry][64 * read_word +: 64];
    end
  end

endmodule
