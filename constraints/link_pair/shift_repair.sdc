# ===========================================================================
# shift_repair.sdc : link_pair scan shift as the flow repairs it
# ===========================================================================

source [file join [file dirname [info script]] shift.sdc]

# The ring port may see the test clock up to test_clock_lag after the
# other clock ports
set_clock_latency -source -late $test_clock_lag -clock [get_clocks test_clk] [get_ports clk_ring]
