// ===========================================================================
// ring_master.sv : register ring master and packet checker
// ===========================================================================

`timescale 1ns/1ps

module ring_master (
  input  logic       ring_clk,
  input  logic       rst_ring_n,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid
);

  import daq_model_pkg::*;
  import bench_pkg::*;

  typedef struct {
    ring_request_t request;
    longint        deadline;
  } waiting_t;

  localparam int ANSWER_CYCLES = 40;

  ring_request_t current;
  logic [7:0]    bytes[7];
  int            next_byte;
  int            idle_cycles;
  waiting_t      waiting[$];
  logic [7:0]    received[$];
  longint        cycles;

  // ==========================================================================
  // Answers
  // ==========================================================================

  function automatic void answer(logic [7:0] packet[$]);
    waiting_t    head;
    int          hop;
    bit          executed;
    logic [2:0]  returned_hop;
    logic [7:0]  status;
    logic [31:0] data;

    if (waiting.size() == 0) begin
      check_fail("ring", $sformatf("packet %h %h ... that was not sent or must have been dropped",
                                   packet[0], packet[1]));
      return;
    end
    head     = waiting.pop_front();
    hop      = head.request.hop;
    executed = hop <= 4;
    returned_hop = executed || hop == 7 ? 3'd7 : 3'(hop - 5);
    status   = {6'b0, executed && !known_register(hop, head.request.address), executed};
    data     = {packet[5], packet[4], packet[3], packet[2]};

    check("ring", packet[0] == {head.request.write, returned_hop, 4'b0000} &&
                  packet[1] == 8'(head.request.address) && packet[6] == status,
          $sformatf("%s hop %0d address %h: returned %h %h ... %h, expected %h %h ... %h",
                    head.request.write ? "write" : "read", hop, head.request.address,
                    packet[0], packet[1], packet[6], {head.request.write, returned_hop, 4'b0000},
                    8'(head.request.address), status));

    // Writes and packets that no node executes keep their data bytes, and a
    // read of an unknown address returns 0.
    if (head.request.write || !executed)
      check("ring", data == head.request.data,
            $sformatf("%s hop %0d address %h: data %h returned, %h sent",
                      head.request.write ? "write" : "read", hop, head.request.address, data,
                      head.request.data));
    else if (!known_register(hop, head.request.address))
      check("ring", data == '0,
            $sformatf("read of unknown address %h at hop %0d returned %h", head.request.address,
                      hop, data));
    if (head.request.write)
      note_write_done(hop, head.request.address, now_ps());
    ring_read_data[head.request.id] = data;
    ring_done[head.request.id]      = 1'b1;
    ring_outstanding--;
  endfunction

  // ==========================================================================
  // Sender
  // ==========================================================================

  initial begin
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    next_byte     = 7;
    idle_cycles   = 0;
    cycles        = 0;
  end

  // Bytes go out 5 ns after the edge, well inside the 20 ns input budget.
  always @(posedge ring_clk) begin
    waiting_t entry;
    logic [7:0] value;
    bit         valid;
    cycles++;
    valid = 1'b0;
    value = '0;
    if (next_byte < 7) begin
      value = bytes[next_byte];
      valid = 1'b1;
      next_byte++;
      if (next_byte == 7 && !current.raw) begin
        entry.request  = current;
        entry.deadline = cycles + ANSWER_CYCLES;
        waiting.push_back(entry);
      end
    end else if (idle_cycles >= 1 && ring_queue.size() > 0 && sources_armed) begin
      current = ring_queue.pop_front();
      ring_packet(current.write, 3'(current.hop), 8'(current.address), current.data, bytes);
      if (current.write && !current.raw)
        note_write(current.hop, current.address, current.data, now_ps());
      value     = bytes[0];
      valid     = 1'b1;
      next_byte = 1;
    end
    idle_cycles = valid ? 0 : idle_cycles + 1;
    #5;
    ring_in_data  = value;
    ring_in_valid = valid;
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  always @(negedge ring_clk) begin
    if (outputs_judged) begin
      if (rst_ring_n == 1'b0 ||
          (ring_release_ps.size() > 0 && now_ps() < ring_release_ps[$] + 100000))
        check("resets", !ring_out_valid, "ring_out_valid high during or just after a ring reset");

      if (ring_out_valid) begin
        received.push_back(ring_out_data);
        if (received.size() == 7) begin
          answer(received);
          received = {};
        end
      end else if (received.size() > 0) begin
        check_fail("ring", $sformatf("packet of %0d bytes", received.size()));
        received = {};
      end

      if (waiting.size() > 0 && cycles > waiting[0].deadline) begin
        check_fail("ring", $sformatf("no answer to the %s of hop %0d address %h",
                                     waiting[0].request.write ? "write" : "read",
                                     waiting[0].request.hop, waiting[0].request.address));
        if (waiting[0].request.write)
          note_write_done(waiting[0].request.hop, waiting[0].request.address, now_ps());
        ring_read_data[waiting[0].request.id] = 'x;
        ring_done[waiting[0].request.id]      = 1'b1;
        ring_outstanding--;
        void'(waiting.pop_front());
      end
    end
  end

endmodule
