// ===========================================================================
// fast_command.sv : fast-command input, BX numbering and busy output
// ===========================================================================

module fast_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fc_data,
  input  logic        fc_strobe,
  output logic [15:0] fc_data_sampled,
  output logic        fc_strobe_sampled,
  output logic [8:0]  bx_count_next,
  output logic        l1a,
  output logic [3:0]  l1a_count,
  output logic [23:0] event_number,
  output logic [11:0] bx_number,
  input  logic        busy,
  output logic        fc_busy
);

  logic        phase;
  logic        bx_end;
  logic        command_l1a;
  logic        command_bc0;
  logic        command_ec0;
  logic [23:0] event_count;
  logic [23:0] event_base;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // These registers also drive the partitions, which therefore sample each
  // half one transmit cycle after this block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_data_sampled   <= 16'd0;
      fc_strobe_sampled <= 1'b0;
    end else begin
      fc_data_sampled   <= fc_data;
      fc_strobe_sampled <= fc_strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit phase
  // ---------------------------------------------------------------------------

  // The strobe half is sampled at edge 1, so a sampled strobe marks phase 1.
  // Without strobes the phase runs on by itself.
  assign bx_end = fc_strobe_sampled | phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !bx_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  assign command_l1a = fc_strobe_sampled & fc_data_sampled[15];
  assign command_bc0 = fc_strobe_sampled & fc_data_sampled[14];
  assign command_ec0 = fc_strobe_sampled & fc_data_sampled[13];

  assign event_base = command_ec0 ? 24'd0 : event_count;

  // ---------------------------------------------------------------------------
  // BX and event numbers
  // ---------------------------------------------------------------------------

  // Everything here changes at the BX boundary only, so the core and word
  // domains may sample it at any of their edges within the BX. After reset
  // the BX in progress is BX 0, with bx_count_next = 1, and the word of
  // that BX gets BX number 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_count_next <= 9'd1;
      bx_number     <= 12'hFFF;
      l1a           <= 1'b0;
      l1a_count     <= 4'd0;
      event_number  <= 24'd0;
      event_count   <= 24'd0;
    end else if (bx_end) begin
      bx_count_next <= bx_count_next + 9'd1;
      bx_number     <= command_bc0 ? 12'd0 : bx_number + 12'd1;
      l1a           <= command_l1a;
      if (command_l1a) begin
        l1a_count    <= l1a_count + 4'd1;
        event_number <= event_base;
        event_count  <= event_base + 24'd1;
      end else if (command_ec0) begin
        event_count <= 24'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_busy <= 1'b1;
    end else begin
      fc_busy <= busy;
    end
  end

endmodule
