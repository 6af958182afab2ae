// ===========================================================================
// top_rate_control.sv : core rate select sequenced with the readout
// ===========================================================================

module top_rate_control (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_half,
  input  logic enable_full,
  input  logic enable_half,
  input  logic bx_seen,
  input  logic ro_valid,
  output logic core_rate_half,
  output logic pause,
  output logic switching
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SWITCH,
    SETTLE
  } state_t;

  localparam logic [3:0] SETTLE_LAST = 4'd8;

  state_t     state;
  logic       rate_half_sync;
  logic       full_on;
  logic       half_on;
  logic       switched;
  logic [3:0] settle_count;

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

  assign switching = (state == SWITCH) || (state == SETTLE);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The stream is paused first and the select changes only after a whole
  // cycle of the old clock with ro_valid low. Output resumes at the ninth
  // boundary seen on the new clock, because the first one may follow the
  // switch closely.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= RUN;
      core_rate_half <= 1'b0;
      pause          <= 1'b0;
      settle_count   <= 4'd0;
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
          end else if (!ro_valid) begin
            state          <= SWITCH;
            core_rate_half <= rate_half_sync;
          end
        end
        SWITCH: begin
          if (switched) begin
            state        <= SETTLE;
            settle_count <= 4'd0;
          end
        end
        default: begin
          if (bx_seen) begin
            settle_count <= settle_count + 4'd1;
            if (settle_count == SETTLE_LAST) begin
              state <= RUN;
              pause <= 1'b0;
            end
          end
        end
      endcase
    end
  end

endmodule
