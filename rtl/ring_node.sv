// ===========================================================================
// ring_node.sv : register ring node with local register port
// ===========================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic [7:0]  reg_address,
  output logic        reg_read,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_known
);

  localparam logic [2:0] HOP_HERE  = 3'd0;
  localparam logic [2:0] HOP_DONE  = 3'd7;
  localparam logic [2:0] LAST_BYTE = 3'd6;
  localparam logic [2:0] PAST_END  = 3'd7;

  logic        armed;
  logic        take;
  logic [2:0]  position;
  logic        addressed;
  logic        write;
  logic        unknown;
  logic [31:0] data_shift;
  logic [7:0]  next_byte;

  // -------------------------------------------------------------------------
  // Packet framing
  // -------------------------------------------------------------------------

  // After reset the node waits for an idle cycle, so a packet already under
  // way is dropped whole rather than passed on in part.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!in_valid) begin
      armed <= 1'b1;
    end
  end

  assign take = in_valid & armed;

  // Byte position within the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (!take) begin
      position <= 3'd0;
    end else if (position != PAST_END) begin
      position <= position + 3'd1;
    end
  end

  // Header decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addressed <= 1'b0;
      write     <= 1'b0;
    end else if (take && position == 3'd0) begin
      addressed <= in_data[6:4] == HOP_HERE;
      write     <= in_data[7];
    end
  end

  // -------------------------------------------------------------------------
  // Register port
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= 8'd0;
    end else if (take && position == 3'd1 && addressed) begin
      reg_address <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read  <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      reg_read  <= take && position == 3'd1 && addressed && !write;
      reg_write <= take && position == 3'd5 && addressed && write;
    end
  end

  // Write data shifts in from bytes 2 to 5, read data shifts out over 3 to 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= 32'd0;
    end else if (reg_read) begin
      data_shift <= {8'd0, reg_read_data[31:8]};
    end else if (take && addressed && position >= 3'd2 && position <= 3'd5) begin
      data_shift <= write ? {in_data, data_shift[31:8]} : {8'd0, data_shift[31:8]};
    end
  end

  assign reg_write_data = data_shift;

  // Error flag of a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown <= 1'b0;
    end else if (reg_read) begin
      unknown <= !reg_known;
    end
  end

  // -------------------------------------------------------------------------
  // Forwarding
  // -------------------------------------------------------------------------

  always_comb begin
    next_byte = in_data;
    if (position == 3'd0) begin
      if (in_data[6:4] == HOP_HERE) begin
        next_byte[6:4] = HOP_DONE;
      end else if (in_data[6:4] != HOP_DONE) begin
        next_byte[6:4] = in_data[6:4] - 3'd1;
      end
    end else if (addressed && !write && position == 3'd2) begin
      next_byte = reg_read_data[7:0];
    end else if (addressed && !write && position >= 3'd3 && position <= 3'd5) begin
      next_byte = data_shift[7:0];
    end else if (addressed && position == LAST_BYTE) begin
      next_byte[1] = write ? !reg_known : unknown;
      next_byte[0] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= take;
      out_data  <= take ? next_byte : 8'd0;
    end
  end

endmodule
