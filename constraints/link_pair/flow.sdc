# ===========================================================================
# flow.sdc : link_pair constraints for synthesis and layout
# ===========================================================================

# Full rate with test_mode and scan_en left free, so that the reset bypass
# and the shift paths are timed and repaired along with the functional ones.
set mode full
set spread_sides {}
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Test clock
# ---------------------------------------------------------------------------

# The test clock is added on all four clock ports, so that chain links
# between domains get hold repair under one clock
create_clock -name test_clk -period $test_period -add [get_ports {clk_word clk_core clk_tx clk_ring}]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks test_clk]
set_clock_uncertainty -hold  0.05                         [get_clocks test_clk]
set_clock_latency -source -late $test_clock_lag -clock [get_clocks test_clk] [get_ports clk_ring]

# At the top the falling edge of the word, core and transmit clocks reaches
# the partition's pins ahead of another of these clocks' rising edge at the
# fast corner and after it at the slow one, derates included, where the
# ports here are ideal. The lockup latches open on falling edges, so the
# repair times their paths with the budget of that spread.
set functional_ports [get_ports {clk_word clk_core clk_tx}]
set functional_clocks [get_clocks {clk_word clk_core clk_tx}]
lassign $budget_fall fall_late fall_early
set_clock_latency -source -early -fall $fall_early -clock $functional_clocks $functional_ports
set_clock_latency -source -late  -fall $fall_late  -clock $functional_clocks $functional_ports

# A port never carries the test clock and a functional clock together
set_clock_groups -physically_exclusive -group test_clk -group {clk_word clk_core clk_tx clk_ring}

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
# Chip reset bypass
# ---------------------------------------------------------------------------

# The chip synchronizer's bypass takes the OR of all four reset ports, which
# with test_mode free here is timed to its whole tree under the resets'
# budget. Only shift has that path, where the ports are launched on the test
# clock, so it gets the shift budget of half a test period.
set chip_bypass [get_pins -quiet u_reset_word_chip.u_bypass/A1]
if {[llength $chip_bypass] > 0} {
    set_max_delay -ignore_clock_latency -from $asynchronous_inputs -through $chip_bypass \
        [expr {0.5 * $test_period}]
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
