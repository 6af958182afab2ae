// ===========================================================================
// uplink_line.sv : full-rate front end and PHY of one uplink
// ===========================================================================

`timescale 1ns/1ps

module uplink_line #(
  parameter int LINK = 0
) (
  input  logic        clk_word,
  input  logic        bitslip,
  output logic [31:0] word
);

  import daq_model_pkg::*;

  bit          line[$];
  logic [57:0] scrambler;
  int          frames;
  int          sent[logic [125:0]];
  longint      edges;
  longint      slip_due[$];
  bit          slip_seen;

  // ==========================================================================
  // Front end
  // ==========================================================================

  function automatic void make_frame();
    payload_t payload;
    frame_t   frame;
    payload = {$urandom(), $urandom(), $urandom(), $urandom()};
    frame   = uplink_encode(1'b0, payload, scrambler);
    sent[frame[125:0]] = frames;
    frames++;
    for (int b = 127; b >= 0; b--)
      line.push_back(frame[b]);
  endfunction

  function automatic bit take_bit();
    if (line.size() == 0)
      make_frame();
    return line.pop_front();
  endfunction

  // Number of the frame whose bits below the header these are, or -1
  function automatic int frame_number(logic [125:0] bits);
    if (sent.exists(bits))
      return sent[bits];
    return -1;
  endfunction

  // The PHY loses this many bits while it retrains
  function automatic void retrain(int bits);
    repeat (bits)
      void'(take_bit());
  endfunction

  // ==========================================================================
  // PHY
  // ==========================================================================

  // A slip sampled at one edge moves the words launched four edges later
  always @(negedge clk_word)
    slip_seen = bitslip;

  always @(posedge clk_word) begin
    logic [31:0] value;
    edges++;
    if (slip_seen)
      slip_due.push_back(edges + 4);
    while (slip_due.size() > 0 && slip_due[0] <= edges) begin
      void'(slip_due.pop_front());
      void'(take_bit());
    end
    for (int b = 31; b >= 0; b--)
      value[b] = take_bit();
    word <= #1ns value;
  end

  initial begin
    word      = '0;
    frames    = 0;
    edges     = 0;
    slip_seen = 1'b0;
    scrambler = {$urandom(), $urandom()};
    retrain($urandom_range(127));
  end

endmodule
