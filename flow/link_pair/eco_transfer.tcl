# ===========================================================================
# eco_transfer.tcl : link_pair hold of the transfers between clock ports
# ===========================================================================

# The top delivers the clocks of a transfer with a spread that the repair
# leaves out for hold, and the layout takes a budget of it. With it, the repair padded the word-to-core transfers
# with delay cells up to its margin, 0.67 ns at the slow corner where 0.3
# would have served, and they lost their setup at full rate. Here each
# endpoint under the hold target gets buffers at its D pin, one at a time,
# only as many as it needs and none that takes its setup under the target.
# A buffer gives 1.9 times its fast-corner delay at the slow corner, a
# delay cell 2.1 times.

# ---------------------------------------------------------------------------
# Spread of each transfer
# ---------------------------------------------------------------------------

# Hold takes the worse of the two rate modes, setup the mode full of these
# constraints
source constraints/link_pair/clock_budgets.tcl
set hold_spreads {}
foreach {mode launch capture hold setup} $budget_spread {
    set key [list $launch $capture]
    if {![dict exists $hold_spreads $key] || [dict get $hold_spreads $key] < $hold} {
        dict set hold_spreads $key $hold
    }
    if {$mode eq "full"} {
        set_clock_uncertainty -setup [expr {0.03 * [get_property [get_clocks $capture] period] + $setup}] \
            -rise_from [get_clocks $launch] -rise_to [get_clocks $capture]
    }
}
dict for {key hold} $hold_spreads {
    lassign $key launch capture
    set_clock_uncertainty -hold [expr {0.05 + $hold}] -rise_from [get_clocks $launch] -rise_to [get_clocks $capture]
}

foreach corner {slow fast} {
    write_extracted_wires $build/eco_transfer_$corner.spef $corner
    read_spef -corner $corner $build/eco_transfer_$corner.spef
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

proc pin_slack {pin delay corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no $delay path to $pin at the $corner corner"
    }
    get_property [lindex $paths 0] slack
}

set endpoints {}
dict for {key hold} $hold_spreads {
    lassign $key launch capture
    foreach path [find_timing_paths -path_delay min -corner fast -from [get_clocks $launch] -to [get_clocks $capture] \
                      -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {$pin ni $endpoints} {
            lappend endpoints $pin
        }
    }
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set report [open $build/eco_transfer.rpt w]
puts $report [format "%-56s %8s %8s %8s %8s %s" endpoint hold setup hold_now setup_now buffers]
set total 0
global_route -start_incremental
foreach pin $endpoints {
    set hold_before  [pin_slack $pin min fast]
    set setup_before [pin_slack $pin max slow]
    set hold  $hold_before
    set setup $setup_before
    set added 0
    set inst  [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    set unit  [$block getDbUnitsPerMicron]
    set location [lmap value [$inst getLocation] {expr {double($value) / $unit}}]
    while {$hold < $hold_margin && $added < $transfer_max_buffers} {
        set buffer [insert_buffer -buffer_cell $transfer_hold_cell -load_pins [get_pins $pin] -location $location \
                        -buffer_name transfer_hold -net_name transfer_hold]
        set hold_next  [pin_slack $pin min fast]
        set setup_next [pin_slack $pin max slow]
        if {$setup_next < $routed_setup_margin} {
            remove_buffers [list [get_full_name $buffer]]
            break
        }
        set hold  $hold_next
        set setup $setup_next
        incr added
    }
    incr total $added
    puts $report [format "%-56s %8.3f %8.3f %8.3f %8.3f %d" $pin $hold_before $setup_before $hold $setup $added]
}
puts "transfer endpoints under the hold target: [llength $endpoints], buffers added: $total"

# ---------------------------------------------------------------------------
# Delay cells that cost setup
# ---------------------------------------------------------------------------

# The repair before this stage pads hold without the transfers' spread. Where
# the core tree runs later than the word tree it stacks delay cells on a
# transfer up to its margin, and the spread then takes the setup. This last
# step times the transfers with the spreads that a routed top delivered
# (transfer_spreads.tcl), near those that sign-off uses, rather than the
# budgets. On an endpoint under the setup margin there, each delay cell of
# the chain before its D pin (through its buffers), the slowest first, is
# swapped for a smaller one where its hold stays at the margin.
source constraints/link_pair/transfer_spreads.tcl
set delivered_hold {}
foreach {mode launch capture hold setup} $delivered_spread {
    set key [list $launch $capture]
    if {![dict exists $delivered_hold $key] || [dict get $delivered_hold $key] < $hold} {
        dict set delivered_hold $key $hold
    }
    if {$mode eq "full"} {
        set_clock_uncertainty -setup [expr {0.03 * [get_property [get_clocks $capture] period] + $setup}] \
            -rise_from [get_clocks $launch] -rise_to [get_clocks $capture]
    }
}
dict for {key hold} $delivered_hold {
    lassign $key launch capture
    set_clock_uncertainty -hold [expr {0.05 + $hold}] -rise_from [get_clocks $launch] -rise_to [get_clocks $capture]
}

proc chain_cells {pin} {
    set cells {}
    set net [get_nets -of_objects [get_pins $pin]]
    while {1} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell   [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(dlygate|buf_)} $master] || [llength [get_pins -of_objects $net]] != 2} {
            break
        }
        # Scan lockup delays are kept as placed
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match sg13g2_dlygate* $master] && $inst ne "NULL" && ![$inst isDoNotTouch]} {
            lappend cells $cell
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return $cells
}

set setup_ends {}
dict for {key hold} $delivered_hold {
    lassign $key launch capture
    foreach path [find_timing_paths -path_delay max -corner slow -from [get_clocks $launch] -to [get_clocks $capture] \
                      -slack_max $trim_setup_margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        if {$pin ni $setup_ends} {
            lappend setup_ends $pin
        }
    }
}

set swapped 0
puts $report [format "%-56s %8s %8s %8s %8s %s" "setup endpoint" hold setup hold_now setup_now swaps]
foreach pin $setup_ends {
    set hold_before  [pin_slack $pin min fast]
    set setup_before [pin_slack $pin max slow]
    set hold  $hold_before
    set setup $setup_before
    set swaps 0
    set cells [lsort -decreasing -command {apply {{a b} {
        string compare [get_property $a ref_name] [get_property $b ref_name]
    }}} [chain_cells $pin]]
    foreach cell $cells {
        if {$setup >= $trim_setup_margin} {
            break
        }
        # Each smaller cell in turn. The first that meets the setup margin
        # with hold to spare is kept, else the one that leaves most setup.
        # A delay cell of 0.66 ns had hold to spare but no single swap to
        # the plain buffer, which took more hold than it had.
        set master [get_property $cell ref_name]
        set smaller [lrange $transfer_trim_cells [expr {[lsearch $transfer_trim_cells $master] + 1}] end]
        set chosen $master
        foreach candidate $smaller {
            replace_cell $cell $candidate
            set hold_next  [pin_slack $pin min fast]
            set setup_next [pin_slack $pin max slow]
            if {$hold_next < $trim_hold_margin || $setup_next <= $setup} {
                continue
            }
            set chosen $candidate
            set hold   $hold_next
            set setup  $setup_next
            if {$setup >= $trim_setup_margin} {
                break
            }
        }
        replace_cell $cell $chosen
        if {$chosen ne $master} {
            incr swaps
        }
    }
    incr swapped $swaps
    puts $report [format "%-56s %8.3f %8.3f %8.3f %8.3f %d" $pin $hold_before $setup_before $hold $setup $swaps]
}
close $report
puts "transfer endpoints under the setup margin: [llength $setup_ends], delay cells swapped: $swapped"

adopt_cells_in_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt
