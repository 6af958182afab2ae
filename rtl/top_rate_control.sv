// ===========================================================================
// top_rate_control.sv : core rate select sequenced with the readout
// ===========================================================================

module top_rate_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       rate_half,
  input  logic       enable_full,
  input  logic       enable_half,
  input  logic [8:0] bx_count,
  input  logic       ro_valid,
  output logic       core_rate_half,
  output logic       pause,
  output logic       switching
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SWITCH,
    SETTLE
  } state_t;

  localparam logic [8:0] RESUME_BX = 9'd9;

  state_t     state;
  logic       rate_half_sync;
  logic       full_on;
  logic       half_on;
  logic       switched;
  logic       drained;
  logic       switch_now;
  logic       switch_clk;
  logic [8:0] switch_bx;
  logic [8:0] switch_age;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  sync_bit u_sync_rate (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rate_half),
    .q     (rate_half_sync)
  );

  // The last enable stages of the core mux tell when the new clock runs
  sync_bit u_sync_full (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_full),
    .q     (full_on)
  );

  sync_bit u_sync_half (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_half),
    .q     (half_on)
  );

  assign switched = core_rate_half ? (half_on && !full_on) : (full_on && !half_on);

  // From the first sight of a new rate until output resumes, the read buses
  // may show entries of the wrong BX
  assign switching = (state != RUN);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The stream is paused first and the select changes only after a whole
  // cycle of the old clock with ro_valid low. Output resumes in the ninth
  // BX after the one in which the select changed, so the serializer has at
  // least 8 BX for its own mux. The BX count is reloaded from the transmit
  // domain at every marker, so it catches up once the new clock runs.
  assign switch_age = bx_count - switch_bx;
  assign switch_now = (state == DRAIN) && (rate_half_sync != core_rate_half) && drained;

  // A core reset clears ro_valid at once while this block runs on, so only
  // drained samples it, and the state, the select and the switch gate follow
  // drained one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (state == DRAIN) && !ro_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= RUN;
      core_rate_half <= 1'b0;
      pause          <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (rate_half_sync != core_rate_half) begin
            state <= DRAIN;
            pause <= 1'b1;
          end
        end
        DRAIN: begin
          if (rate_half_sync == core_rate_half) begin
            state <= RUN;
            pause <= 1'b0;
          end else if (drained) begin
            state          <= SWITCH;
            core_rate_half <= rate_half_sync;
          end
        end
        SWITCH: begin
          if (switched) begin
            state <= SETTLE;
          end
        end
        default: begin
          if (switch_age >= RESUME_BX) begin
            state <= RUN;
            pause <= 1'b0;
          end
        end
      endcase
    end
  end

  // BX of the select change. The gate stays open while the reset is
  // asserted, because a synchronized reset that starts low in simulation
  // makes no edge.
  clock_gate u_switch_gate (
    .clk       (clk),
    .enable    (!rst_n || switch_now),
    .scan_en   (scan_en),
    .gated_clk (switch_clk)
  );

  always_ff @(posedge switch_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_bx <= 9'd0;
    end else begin
      switch_bx <= bx_count;
    end
  end

endmodule
