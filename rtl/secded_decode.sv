// ===========================================================================
// secded_decode.sv : two-stage (64,57) SEC-DED decoder
// ===========================================================================

module secded_decode #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 code_valid,
  input  logic [63:0]          code,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [56:0]          data,
  output logic                 corrected,
  output logic                 uncorrectable,
  output logic [TAG_WIDTH-1:0] tag_out
);

  logic                 code_clk;
  logic                 held_clk;
  logic                 held_valid;
  logic [63:0]          code_held;
  logic [5:0]           syndrome;
  logic                 parity;
  logic [TAG_WIDTH-1:0] tag_held;
  logic [5:0]           syndrome_next;

  // Codeword position (from 1) of each data bit: the positions that are not
  // powers of two, in increasing order
  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] positions;
    int               count;
    positions = '0;
    count     = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[count] = 6'(position);
        count++;
      end
    end
    return positions;
  endfunction

  localparam logic [56:0][5:0] DATA_POSITIONS = data_positions();

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------

  always_comb begin
    syndrome_next = 6'd0;
    for (int position = 1; position < 64; position++) begin
      if (code[position - 1]) begin
        syndrome_next = syndrome_next ^ 6'(position);
      end
    end
  end

  // The tags run on every cycle, so that they fall back to zero behind the
  // last word. The code and its syndrome load only with a valid word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      tag_held   <= '0;
    end else begin
      held_valid <= code_valid;
      tag_held   <= tag_in;
    end
  end

  // Each gate here stays open while its reset is asserted. A synchronized
  // reset that starts low in simulation makes no edge, and the registers
  // then take their reset value at clock edges only.
  clock_gate u_code_gate (
    .clk       (clk),
    .enable    (!rst_n || code_valid),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_held <= 64'd0;
      syndrome  <= 6'd0;
      parity    <= 1'b0;
    end else begin
      code_held <= code;
      syndrome  <= syndrome_next;
      parity    <= ^code;
    end
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_out <= '0;
    end else begin
      tag_out <= tag_held;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (!rst_n || held_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // A single error at a parity position or at c[63] leaves the data alone
  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      data          <= 57'd0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      for (int index = 0; index < 57; index++) begin
        data[index] <= code_held[DATA_POSITIONS[index] - 6'd1] ^ (parity && syndrome == DATA_POSITIONS[index]);
      end
      corrected     <= parity;
      uncorrectable <= !parity && syndrome != 6'd0;
    end
  end

endmodule
