// ===========================================================================
// latency_buffer.sv : per-link entry store in two 512x64 SRAMs
// ===========================================================================

module latency_buffer
  import daq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rate_half,
  input  logic         bx_core,
  input  logic [8:0]   bx_count,
  input  logic [8:0]   latency,
  input  logic [63:0]  write_upper,
  input  logic [63:0]  write_lower,
  output logic         write_slot,
  output logic [2:0]   write_address_low,
  output logic [127:0] read_data
);

  logic [1:0]  phase;
  logic [8:0]  bx_now;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic        rate_previous;
  logic        bx_break;
  logic        rate_change;
  logic [8:0]  written_slots;
  logic        entry_rewritten;
  logic        read_slot;
  logic        sram_enable;
  logic [8:0]  sram_address;
  logic [63:0] upper_read;
  logic [63:0] lower_read;

  // -------------------------------------------------------------------------
  // BX phase and addresses
  // -------------------------------------------------------------------------

  assign bx_break = bx_core && (bx_count != bx_now + 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= 2'd3;
      bx_now        <= 9'd0;
      write_address <= 9'd0;
      read_address  <= 9'd0;
    end else begin
      if (bx_core) begin
        phase <= 2'd0;
      end else if (phase != 2'd3) begin
        phase <= phase + 2'd1;
      end
      if (bx_core) begin
        bx_now        <= bx_count;
        write_address <= bx_count - 9'(rate_half ? WRITE_DELAY_HALF_BX : WRITE_DELAY_FULL_BX);
        read_address  <= bx_count - latency - 9'(READ_DELAY_BX - 1);
      end
    end
  end

  // The SRAMs sample at the end of the cycle, so the read slot (edge 0) is
  // set up in the last phase of the BX and the write slot (edge 1) in phase 0.
  // Phase 3 holds every access off until the first BX marker.
  assign read_slot    = (phase == (rate_half ? 2'd1 : 2'd2));
  assign write_slot   = (phase == 2'd0);
  assign sram_enable  = read_slot || write_slot;
  assign sram_address = write_slot ? write_address : read_address;

  assign write_address_low = write_address[2:0];

  // -------------------------------------------------------------------------
  // Entry invalidation
  // -------------------------------------------------------------------------

  // Count write slots since the numbering or the rate last changed. An entry
  // read L + 4 BX back was written D BX after its own BX, so it is current
  // once L + 4 - D slots have passed (D = 2 at full rate, 3 at half rate).
  assign rate_change = (rate_half != rate_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_previous <= 1'b0;
      written_slots <= 9'd0;
    end else begin
      rate_previous <= rate_half;
      if (bx_break || rate_change) begin
        written_slots <= 9'd0;
      end else if (write_slot && written_slots != 9'h1FF) begin
        written_slots <= written_slots + 9'd1;
      end
    end
  end

  // Decided as the read is made, so the read register sees one flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_rewritten <= 1'b0;
    end else if (read_slot) begin
      entry_rewritten <= !bx_break && !rate_change
                      && (written_slots >= latency + (rate_half ? 9'd1 : 9'd2));
    end
  end

  // -------------------------------------------------------------------------
  // SRAMs and read register
  // -------------------------------------------------------------------------

  sram_512x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_slot),
    .address    (sram_address),
    .write_data (write_upper),
    .read_data  (upper_read)
  );

  sram_512x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_slot),
    .address    (sram_address),
    .write_data (write_lower),
    .read_data  (lower_read)
  );

  // Loads at the phase 1 edge, the code of E = 0 for a stale entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (write_slot) begin
      read_data <= entry_rewritten ? {lower_read, upper_read} : 128'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // The write edge must start core phase 1
  write_in_phase_one : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(sram_enable && write_slot) || (phase == 2'd1)
  );

endmodule
