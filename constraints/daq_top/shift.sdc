# ===========================================================================
# shift.sdc : daq_top in scan shift
# ===========================================================================

set mode shift
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Test muxes pass test_clk to every root, resets come straight from the
# ports and the rate muxes are held cleared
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

# ---------------------------------------------------------------------------
# Rate mux control
# ---------------------------------------------------------------------------

# The rate muxes' control registers still run on the PLL clocks in shift,
# held in reset by test_mode. rate_half and the core rate select reach their
# synchronizers, and the core enables reach those of the rate control. These
# crossings are bounded with no hold check, those from test_clk to its own
# period because rate_half arrives half a period late.
set_max_delay -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks {clk_160 clk_120 clk_80}] $test_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_120]  -to [get_clocks test_clk] $period_120
set_max_delay -ignore_clock_latency -from [get_clocks clk_80]   -to [get_clocks test_clk] $period_80

# A synchronizer takes its input at any time, so hold is not checked
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks {clk_160 clk_120 clk_80}]
set_false_path -hold -from [get_clocks {clk_120 clk_80}] -to [get_clocks test_clk]
