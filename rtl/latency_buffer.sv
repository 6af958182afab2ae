// ===========================================================================
// latency_buffer.sv : per-link entry store in two 512x64 SRAMs
// ===========================================================================

module latency_buffer
  import daq_pkg::*;
(
  input  logic         clk,
  // The assertions also sample the reset, to arm one cycle after release
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  logic         rate_request,
  input  logic         bx_core,
  input  logic [8:0]   bx_count,
  input  logic [8:0]   latency,
  input  logic [63:0]  write_upper,
  input  logic [63:0]  write_lower,
  output logic         rate_half,
  output logic         rate_settled,
  output logic         write_slot,
  output logic [2:0]   write_address_low,
  output logic [127:0] read_data
);

  logic [1:0]  phase;
  logic [8:0]  bx_now;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [8:0]  read_latency;
  logic        bx_break;
  logic        interval_regular;
  logic        interval_half;
  logic        rate_next;
  logic [1:0]  steady_count;
  logic [8:0]  written_slots;
  logic        entry_rewritten;
  logic        read_slot;
  logic        read_current;
  logic        read_clk;
  logic        sram_enable;
  logic [8:0]  sram_address;
  logic [63:0] upper_read;
  logic [63:0] lower_read;

  // -------------------------------------------------------------------------
  // Core rate from the clock
  // -------------------------------------------------------------------------

  // The rate is measured as the core cycles between markers (two at half
  // rate, three at full), because the core mux switches well after
  // rate_request changes and leaves one or two odd BX behind. Writes count
  // as settled after three regular BX at the requested rate.
  assign interval_regular = (phase == 2'd1) || (phase == 2'd2);
  assign interval_half    = (phase == 2'd1);
  assign rate_next        = interval_regular ? interval_half : rate_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_half    <= 1'b0;
      steady_count <= 2'd0;
    end else if (bx_core) begin
      rate_half <= rate_next;
      if (!interval_regular || interval_half != rate_request) begin
        steady_count <= 2'd0;
      end else if (interval_half != rate_half) begin
        steady_count <= 2'd1;
      end else if (steady_count != 2'd3) begin
        steady_count <= steady_count + 2'd1;
      end
    end else if (rate_request != rate_half) begin
      steady_count <= 2'd0;
    end
  end

  assign rate_settled = (steady_count == 2'd3);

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
      read_latency  <= 9'd0;
    end else begin
      if (bx_core) begin
        phase <= 2'd0;
      end else if (phase != 2'd3) begin
        phase <= phase + 2'd1;
      end
      if (bx_core) begin
        bx_now        <= bx_count;
        write_address <= bx_count - 9'(rate_next ? WRITE_DELAY_HALF_BX : WRITE_DELAY_FULL_BX);
        read_address  <= bx_count - latency - 9'(READ_DELAY_BX - 1);
        read_latency  <= latency;
      end
    end
  end

  // The SRAMs sample at the end of the cycle. The read slot (edge 0) is set
  // up in the marker cycle and the write slot (edge 1) in phase 0, so both
  // follow the clock that actually runs. Phase 3 holds every access off
  // until the first BX marker.
  assign read_slot    = bx_core && (phase != 2'd3);
  assign write_slot   = (phase == 2'd0);
  assign sram_enable  = (read_slot && read_current) || write_slot;
  assign sram_address = write_slot ? write_address : read_address;

  assign write_address_low = write_address[2:0];

  // -------------------------------------------------------------------------
  // Entry invalidation
  // -------------------------------------------------------------------------

  // Count settled write slots since the numbering or the rate last changed.
  // An entry read L + 4 BX back was written D BX after its own BX, so it is
  // current once L + 4 - D slots have passed (D = 2 at full rate, 3 at half
  // rate).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_slots <= 9'd0;
    end else if (bx_break || !rate_settled) begin
      written_slots <= 9'd0;
    end else if (write_slot && written_slots != 9'h1FF) begin
      written_slots <= written_slots + 9'd1;
    end
  end

  // Decided as the read is made, so the read register sees one flop. A read
  // whose entry is not yet current is not made, since its data would be
  // replaced by zero. The break is left out of that decision to keep the
  // ports off the SRAM select, so a read at a break is made and dropped.
  // The latency is the one that gave the address, because a LATENCY load
  // between the two markers would otherwise judge one entry by another's age.
  assign read_current = rate_settled && (written_slots >= read_latency + (rate_half ? 9'd1 : 9'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_rewritten <= 1'b0;
    end else if (read_slot) begin
      entry_rewritten <= !bx_break && read_current;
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
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (!rst_n || write_slot),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= entry_rewritten ? {lower_read, upper_read} : 128'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // Armed one cycle after the reset releases. In a simulation that starts
  // with the reset already low, the registers reset only at the first clock
  // edge, so the cycle before it holds no real state.
  write_in_phase_one : assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(rst_n) && $past(sram_enable && write_slot)) || (phase == 2'd1)
  );

endmodule
