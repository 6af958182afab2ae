// ===========================================================================
// enable_measure.sv : testbench with the enable counters of both levels
// ===========================================================================

module enable_measure;

  daq_top_tb daq_top_tb ();

  link_pair_enable_counters link_pair_counters ();

  daq_top_enable_counters daq_top_counters ();

endmodule
