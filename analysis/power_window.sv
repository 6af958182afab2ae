// ===========================================================================
// power_window.sv : value dump of the routed block for power
// ===========================================================================

`timescale 1ns/100fs

module power_window;

  import bench_pkg::*;

  // ==========================================================================
  // Clock ports
  // ==========================================================================

  // The routed registers see the PLL clocks a tree latency after the ports,
  // while the testbench drives and samples on its own clocks. The ports
  // therefore lead the testbench's clocks by the block's mean clock latency
  // (+lead_ps), as in the rate-switch simulation.
  longint     lead_ps;
  logic [2:0] lead_clocks;

  initial begin
    if (!$value$plusargs("lead_ps=%d", lead_ps))
      lead_ps = 0;
  end

  task automatic lead_clock(int index, int toggles_per_bx);
    longint previous_ps;
    longint next_ps;
    lead_clocks[index] = 1'b0;
    previous_ps = 0;
    #0;
    for (longint toggle = 0; ; toggle++) begin
      next_ps = toggle_ps(toggle, toggles_per_bx) - lead_ps;
      #((next_ps - previous_ps) * 1ps);
      lead_clocks[index] = daq_top_tb.plls_running ? ~lead_clocks[index] : 1'b0;
      previous_ps = next_ps;
    end
  endtask

  initial lead_clock(0, 8);
  initial lead_clock(1, 6);
  initial lead_clock(2, 4);

  initial begin
    force daq_top_tb.dut.clk_160 = lead_clocks[0];
    force daq_top_tb.dut.clk_120 = lead_clocks[1];
    force daq_top_tb.dut.clk_80  = lead_clocks[2];
  end

  // ==========================================================================
  // Dump
  // ==========================================================================

  // The whole run is the window, from time 0 to the bench's $finish. Only
  // the nets of the top's own level and of the first partition are dumped,
  // since the cells' inner nets carry no power of their own.
  string dump_file;

  initial begin
    if (!$value$plusargs("vcd=%s", dump_file))
      $fatal(1, "power_window: no +vcd=FILE");
    $dumpfile(dump_file);
    $dumpvars(1, daq_top_tb.dut);
    $dumpvars(1, daq_top_tb.dut.u_pair0);
  end

  final begin
    $dumpflush;
    $display("POWER window 0.000 %.3f ns, bench %s", $realtime,
             bench_done ? "done" : "not done");
  end

endmodule
