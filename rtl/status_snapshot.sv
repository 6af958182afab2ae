// ===========================================================================
// status_snapshot.sv : continuous status copy into another domain
// ===========================================================================

module status_snapshot #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic [1:0]       src_started;
  logic             src_request;
  logic             src_acknowledge;
  logic [WIDTH-1:0] src_hold;
  logic             dst_request;
  logic             dst_acknowledge;
  logic             dst_active;

  // -------------------------------------------------------------------------
  // Source side
  // -------------------------------------------------------------------------

  sync_bit u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_acknowledge),
    .q     (src_acknowledge)
  );

  // The acknowledge is ignored for two cycles after reset, until the
  // synchronizer holds its real value. Acting earlier could change the hold
  // register while the other side is still copying it.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_started <= 2'b00;
    end else begin
      src_started <= {src_started[0], 1'b1};
    end
  end

  // New copy once the last one is acknowledged
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_request <= 1'b0;
      src_hold    <= '0;
    end else if (src_started[1] && src_acknowledge == src_request) begin
      src_request <= !src_request;
      src_hold    <= src_data;
    end
  end

  // -------------------------------------------------------------------------
  // Destination side
  // -------------------------------------------------------------------------

  sync_bit u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_request),
    .q     (dst_request)
  );

  sync_bit u_sync_active (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_started[0]),
    .q     (dst_active)
  );

  // While the source is in reset the copy reads as zero, like the source
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_acknowledge <= 1'b0;
      dst_data        <= '0;
    end else begin
      dst_acknowledge <= dst_request;
      if (!dst_active) begin
        dst_data <= '0;
      end else if (dst_request != dst_acknowledge) begin
        dst_data <= src_hold;
      end
    end
  end

endmodule
