// ===========================================================================
// config_load.sv : configuration transfer by load toggle
// ===========================================================================

module config_load #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_load,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic src_started;
  logic src_toggle;
  logic dst_toggle;
  logic dst_seen;
  logic dst_started;

  // Source toggle, once more after reset
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_started <= 1'b0;
      src_toggle  <= 1'b0;
    end else begin
      src_started <= 1'b1;
      src_toggle  <= src_toggle ^ (src_load | !src_started);
    end
  end

  sync_bit u_sync_toggle (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (dst_toggle)
  );

  // Destination load on a toggle and after its own reset
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_started <= 1'b0;
      dst_seen    <= 1'b0;
      dst_data    <= RESET_VALUE;
    end else if (!dst_started || dst_toggle != dst_seen) begin
      dst_started <= 1'b1;
      dst_seen    <= dst_toggle;
      dst_data    <= src_data;
    end
  end

endmodule
