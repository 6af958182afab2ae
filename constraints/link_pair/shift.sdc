# ===========================================================================
# shift.sdc : link_pair in scan shift
# ===========================================================================

set mode shift
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Resets come straight from the port, bypassing their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Scan flops take the chain input
set_case_analysis 1 [get_ports scan_en]

source [file join $here environment.tcl]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every port is timed against the test clock, resets and rate select too
set outside [at_mean_arrival test_clk]

set_input_delay  {*}$outside -max [expr {0.5 * $test_period}] [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0                         [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.5 * $test_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0                         [all_outputs]
