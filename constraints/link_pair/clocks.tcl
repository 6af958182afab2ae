# ===========================================================================
# clocks.tcl : link_pair clocks, uncertainty and derates
# ===========================================================================

# ---------------------------------------------------------------------------
# Periods
# ---------------------------------------------------------------------------

# Every synchronous period is a fraction of one bunch crossing (40.08 MHz)
set bx_ns       [expr {1000.0 / 40.08}]
set tx_period   [expr {$bx_ns / 2}]
set ring_period 50.0
set test_period 40.0

if {$mode eq "half"} {
    set word_period [expr {$bx_ns / 2}]
    set core_period [expr {$bx_ns / 2}]
} else {
    set word_period [expr {$bx_ns / 4}]
    set core_period [expr {$bx_ns / 3}]
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Scan shift drives the same test clock into all four clock ports
if {$mode eq "shift"} {
    create_clock -name test_clk -period $test_period [get_ports {clk_word clk_core clk_tx clk_ring}]
    set clock_periods [list test_clk $test_period]
} else {
    create_clock -name clk_word -period $word_period [get_ports clk_word]
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name clk_tx   -period $tx_period   [get_ports clk_tx]
    create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
    set clock_periods [list clk_word $word_period clk_core $core_period clk_tx $tx_period clk_ring $ring_period]
}

# Spreads of the clocks that the routed top delivers to the pins, and the
# layout's budgets for them
source [file join $here delivered_clocks.tcl]
source [file join $here clock_budgets.tcl]

# At the top the test clock reaches the ring pin of a partition through a
# tree of its own, and at the fast corner its late arrival runs behind the
# early arrival at the word, core and transmit pins, which the top aligns.
# The flow's repair lets the ring port lag the others by its budget, so
# that scan shift holds into the ring tree here as it does flat.
set test_clock_lag $budget_ring_lag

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
# Transfers between clock ports
# ---------------------------------------------------------------------------

# The top's trees reach the clock pins at different times, derates and
# shared stages counted, where the ports here arrive together. Each
# transfer meets the spread that the routed top delivers in this mode, on
# top of the clocks' own uncertainty. The spreads are of rising edges, and
# the lockup latches' paths from falling edges keep the clocks' own. The
# layout's constraints leave them out, and a routed stage of its own pads
# the transfers' hold against them.
if {![info exists spread_sides]} {
    set spread_sides {hold setup}
}
foreach {spread_mode launch capture hold setup} $delivered_spread {
    if {$spread_mode ne $mode} {
        continue
    }
    if {"hold" in $spread_sides} {
        set_clock_uncertainty -hold [expr {0.05 + $hold}] -rise_from [get_clocks $launch] -rise_to [get_clocks $capture]
    }
    if {"setup" in $spread_sides} {
        set_clock_uncertainty -setup [expr {0.03 * [dict get $clock_periods $capture] + $setup}] \
            -rise_from [get_clocks $launch] -rise_to [get_clocks $capture]
    }
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
