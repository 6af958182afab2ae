# ===========================================================================
# flow.sdc : daq_top constraints for synthesis and layout
# ===========================================================================

# Full rate with test_mode and scan_en left free, so that the reset bypass
# and the shift paths are timed and repaired along with the functional ones.
set mode full
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# The word mux holds clk_160, its last enable stages set for rate_half = 0
set_case_analysis 1 [get_pins u_word_mux.enable_a_reg/Q]
set_case_analysis 0 [get_pins u_word_mux.enable_b_reg/Q]
# The core mux holds clk_120 in the same way
set_case_analysis 1 [get_pins u_core_mux.enable_a_reg/Q]
set_case_analysis 0 [get_pins u_core_mux.enable_b_reg/Q]

# ---------------------------------------------------------------------------
# Clock groups
# ---------------------------------------------------------------------------

# With test_mode free, test_clk and the functional clocks share every root
# behind the test muxes, but only one of them is ever selected
set_clock_groups -logically_exclusive -group test_clk -group {clk_160 clk_120 clk_80 ring_clk}

source [file join $here environment.tcl]
source [file join $here ports.tcl]
source [file join $here exceptions.tcl]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# With test_mode free here, the raw resets reach the clock gates' enables
# through the reset bypass, under the resets' budget. No mode has that
# path: test_mode is 0 in full and half, which shuts the bypass, and in
# shift scan_en holds every gate open through its test pin, so the enable
# has no effect. The mode constraints time each gate as it stands.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend gate_enables [get_pins [get_full_name $gate]/GATE]
}
if {[llength $gate_enables] > 0} {
    set_false_path -from $asynchronous_inputs -to $gate_enables
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en is timed as in shift, so that it gets its buffer tree. test_mode is
# a static select and gets no delay, which would only add gating checks on
# the clock muxes.
set outside [at_mean_arrival test_clk]

set_input_delay {*}$outside -max [expr {0.5 * $test_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0                         [get_ports scan_en]
