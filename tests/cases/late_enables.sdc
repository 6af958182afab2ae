# ===========================================================================
# late_enables.sdc : rate mux enables clocked at a tree end
# ===========================================================================

source [file join [file dirname [info script]] .. .. constraints daq_top gating.sdc]

# The enable registers take their clock 3.5 ns after the clock ports, as a
# register at the end of a balanced tree would
set_clock_latency 3.5 [get_pins {u_word_mux.enable_*_reg/CLK u_core_mux.enable_*_reg/CLK}]
