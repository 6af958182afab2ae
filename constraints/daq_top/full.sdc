# ===========================================================================
# full.sdc : daq_top at full rate
# ===========================================================================

set mode full
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Test muxes pass the functional clocks, and resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture functional data
set_case_analysis 0 [get_ports scan_en]

# The word mux holds clk_160, its last enable stages set for rate_half = 0
set_case_analysis 1 [get_pins u_word_mux.enable_a_reg/Q]
set_case_analysis 0 [get_pins u_word_mux.enable_b_reg/Q]
# The core mux holds clk_120 in the same way
set_case_analysis 1 [get_pins u_core_mux.enable_a_reg/Q]
set_case_analysis 0 [get_pins u_core_mux.enable_b_reg/Q]

source [file join $here environment.tcl]
source [file join $here ports.tcl]
source [file join $here exceptions.tcl]
