// ===========================================================================
// header_search.sv : windowed parallel search for the frame header
// ===========================================================================

module header_search
  import daq_pkg::*;
(
  input  logic         clk,
  input  logic         search_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         rate_half,
  input  logic         block_ready,
  input  logic [128:0] stream_bits,
  output logic         found,
  output logic [6:0]   found_offset
);

  localparam int FULL_SPAN    = HEADER_OFFSETS;
  localparam int HALF_SPAN    = (HEADER_OFFSETS < HALF_FRAME_BITS) ? HEADER_OFFSETS : HALF_FRAME_BITS;
  localparam int FULL_WINDOWS = (FULL_FRAME_BITS + FULL_SPAN - 1) / FULL_SPAN;
  localparam int HALF_WINDOWS = (HALF_FRAME_BITS + HALF_SPAN - 1) / HALF_SPAN;

  logic [1:0]                window;
  logic [1:0]                next_window;
  logic [6:0]                window_base;
  logic [HEADER_OFFSETS-1:0] alive;
  logic                      alive_load;
  logic                      alive_clk;
  logic [HEADER_OFFSETS-1:0] match;
  logic [4:0]                match_count;
  logic                      checked;
  logic                      pending;
  logic [6:0]                found_index;

  // Candidates of a window that lie inside the frame
  function automatic logic [HEADER_OFFSETS-1:0] window_candidates(logic [1:0] index, logic half);
    logic [HEADER_OFFSETS-1:0] candidates;
    int span;
    int limit;
    span  = half ? HALF_SPAN : FULL_SPAN;
    limit = half ? HALF_FRAME_BITS : FULL_FRAME_BITS;
    for (int candidate = 0; candidate < HEADER_OFFSETS; candidate++) begin
      candidates[candidate] = (candidate < span) && (int'(index) * span + candidate < limit);
    end
    return candidates;
  endfunction

  function automatic logic [6:0] lowest_candidate(logic [HEADER_OFFSETS-1:0] candidates);
    logic [6:0] index;
    index = '0;
    for (int candidate = HEADER_OFFSETS - 1; candidate >= 0; candidate--) begin
      if (candidates[candidate]) begin
        index = 7'(candidate);
      end
    end
    return index;
  endfunction

  // -------------------------------------------------------------------------
  // Header match of every candidate in the current window
  // -------------------------------------------------------------------------

  // Offset o has its header in stream_bits[128 - o] and stream_bits[127 - o]
  for (genvar candidate = 0; candidate < HEADER_OFFSETS; candidate++) begin : g_candidate
    logic [3:0] full_hit;
    logic [3:0] half_hit;

    for (genvar index = 0; index < 4; index++) begin : g_window
      localparam int FULL_OFFSET = index * FULL_SPAN + candidate;
      localparam int HALF_OFFSET = index * HALF_SPAN + candidate;

      if (index < FULL_WINDOWS && FULL_OFFSET < FULL_FRAME_BITS) begin : g_full
        assign full_hit[index] = stream_bits[128 - FULL_OFFSET] && !stream_bits[127 - FULL_OFFSET];
      end else begin : g_full_none
        assign full_hit[index] = 1'b0;
      end

      if (index < HALF_WINDOWS && candidate < HALF_SPAN && HALF_OFFSET < HALF_FRAME_BITS) begin : g_half
        assign half_hit[index] = stream_bits[128 - HALF_OFFSET] && !stream_bits[127 - HALF_OFFSET];
      end else begin : g_half_none
        assign half_hit[index] = 1'b0;
      end
    end

    assign match[candidate] = rate_half ? half_hit[window] : full_hit[window];
  end

  // -------------------------------------------------------------------------
  // Window sequence and lock decision
  // -------------------------------------------------------------------------

  always_comb begin
    if (rate_half) begin
      next_window = (window == 2'(HALF_WINDOWS - 1)) ? 2'd0 : window + 2'd1;
      window_base = 7'(int'(window) * HALF_SPAN);
    end else begin
      next_window = (window == 2'(FULL_WINDOWS - 1)) ? 2'd0 : window + 2'd1;
      window_base = 7'(int'(window) * FULL_SPAN);
    end
  end

  // The search clock runs while restart is high or nothing is found, so the
  // last branch sees found low
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= 2'd0;
      match_count  <= 5'd0;
      checked      <= 1'b0;
      pending      <= 1'b0;
      found_index  <= 7'd0;
      found        <= 1'b0;
      found_offset <= 7'd0;
    end else if (restart) begin
      window      <= 2'd0;
      match_count <= 5'd0;
      checked     <= 1'b0;
      pending     <= 1'b0;
      found       <= 1'b0;
    end else if (pending) begin
      pending      <= 1'b0;
      found        <= 1'b1;
      found_offset <= window_base + found_index;
    end else begin
      if (block_ready) begin
        match_count <= (match_count == 5'(LOCK_MATCHES)) ? match_count : match_count + 5'd1;
        checked     <= 1'b1;
      end else if (checked) begin
        checked <= 1'b0;
        if (alive == '0) begin
          window      <= next_window;
          match_count <= 5'd0;
        end else if (match_count == 5'(LOCK_MATCHES)) begin
          pending     <= 1'b1;
          found_index <= lowest_candidate(alive);
        end
      end
    end
  end

  // Candidates, loaded at a check, a window change and a restart
  assign alive_load = restart || (!pending && !found && (block_ready || (checked && alive == '0)));

  clock_gate u_alive_gate (
    .clk       (clk),
    .enable    (!rst_n || alive_load),
    .scan_en   (scan_en),
    .gated_clk (alive_clk)
  );

  always_ff @(posedge alive_clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= window_candidates(2'd0, 1'b0);
    end else if (restart) begin
      alive <= window_candidates(2'd0, rate_half);
    end else if (block_ready) begin
      alive <= alive & match;
    end else begin
      alive <= window_candidates(next_window, rate_half);
    end
  end

endmodule
