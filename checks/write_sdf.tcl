# ===========================================================================
# write_sdf.tcl : back-annotation delays of one routed level
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set corner $::env(CORNER)
set spef   $::env(SPEF)

# ---------------------------------------------------------------------------
# Layout and wires
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_libraries $corner
read_db $::env(LAYOUT)
read_spef $spef
read_constraints $::env(MODE_SDC)
read_spef $spef

# ---------------------------------------------------------------------------
# Mean clock arrival
# ---------------------------------------------------------------------------

# The mean arrival at the registers of the PLL clocks in the mode's own
# selection, which the simulation takes as the latency of the trees outside
# the block
if {[info exists ::env(LATENCY_FILE)]} {
    set latencies {}
    foreach clock {clk_160 clk_120 clk_80} {
        set latencies [dict merge $latencies [register_latencies $clock {}]]
    }
    set file [open $::env(LATENCY_FILE) w]
    puts $file [format "%.4f %d" [mean_latency $latencies] [dict size $latencies]]
    close $file
}

# Both inputs of each rate mux are timed from here on, whatever the mode
# selects
foreach pin [expr {[info exists ::env(FREE_PINS)] ? $::env(FREE_PINS) : {}}] {
    unset_case_analysis [get_pins $pin]
}

# ---------------------------------------------------------------------------
# Delays
# ---------------------------------------------------------------------------

# Arcs that the mode leaves unused are written too, so that every path of
# the simulation has a value.
write_sdf -digits 4 -compute_unused_arcs $::env(SDF)
