# ===========================================================================
# clocks.tcl : daq_top clocks, uncertainty and derates
# ===========================================================================

# ---------------------------------------------------------------------------
# Periods
# ---------------------------------------------------------------------------

# Every PLL period is a fraction of one bunch crossing (40.08 MHz)
set bx_ns       [expr {1000.0 / 40.08}]
set period_160  [expr {$bx_ns / 4}]
set period_120  [expr {$bx_ns / 3}]
set period_80   [expr {$bx_ns / 2}]
set ring_period 50.0
set test_period 40.0

# Clocks that the word and core muxes select in this mode
if {$mode eq "half"} {
    set word_clock  clk_80
    set word_period $period_80
    set core_clock  clk_80
    set core_period $period_80
} else {
    set word_clock  clk_160
    set word_period $period_160
    set core_clock  clk_120
    set core_period $period_120
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Every clock exists in every mode, because the mux control registers run
# on the PLL clocks whichever of them is selected
set clock_periods [list \
    clk_160  $period_160  \
    clk_120  $period_120  \
    clk_80   $period_80   \
    ring_clk $ring_period \
    test_clk $test_period \
]

foreach {clock period} $clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
}

# The flow reads these constraints again once the tree is built, and the
# clocks are then propagated
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

foreach {clock period} $clock_periods {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold  0.05                    [get_clocks $clock]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
