# ===========================================================================
# clock_tree.tcl : flat clock skew, insertion delay and PHY latency
# ===========================================================================

source checks/flat_design.tcl
source flow/daq_top/setup.tcl

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

proc limit {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set partition_skew_limit [limit PARTITION_SKEW_LIMIT 0.6]
set block_skew_limit     [limit BLOCK_SKEW_LIMIT     0.8]
set insertion_limit      [limit INSERTION_LIMIT      5.1]
set phy_latency          [limit PHY_LATENCY          3.5]
set phy_tolerance        [limit PHY_TOLERANCE        0.4]

# Trees by the clock that drives each of them at full rate, where every
# tree has a clock of its own. At half rate clk_80 drives word, core and
# transmit alike, so the registers keep the tree found at full rate.
set tree_clocks {
    word      clk_160
    core      clk_120
    transmit  clk_80
    ring      ring_clk
}
set crossing_trees {word core transmit}

# Crossings that the design must have: word to core inside every
# partition, transmit to core at the top
set required_crossings {word/core transmit/core}

set phy_groups {
    phy_rx_data  input   phy_rx_data*
    phy_bitslip  output  phy_bitslip*
    phy_tx_data  output  phy_tx_data*
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

proc instance_of {pin_name} {
    string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

proc partition_of {instance} {
    if {[regexp {^(u_pair[0-9]+)/} $instance -> partition]} {
        return $partition
    }
    return top
}

# Kit flops, each by the one clock that reaches it at full rate, with
# macros and the clock muxes' own registers left out. Latches count only
# towards the insertion delay.
proc tree_registers {} {
    global tree_clocks latency_skip
    set trees [dict create {*}[lreverse $tree_clocks]]
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set instance [instance_of [get_full_name $pin]]
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_* [get_property $cell ref_name]]} {
            continue
        }
        set skipped 0
        foreach pattern $latency_skip {
            if {[string match $pattern $instance]} {
                set skipped 1
            }
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$skipped || [llength $clocks] != 1 || ![dict exists $trees $clocks]} {
            continue
        }
        dict set found $instance [dict get $trees $clocks]
    }
    return $found
}

# Clock, data and output pins of every edge-triggered register by name.
# Names hold brackets, which a pin query would take for a pattern, so the
# pins are kept as objects.
proc register_pins {} {
    set pins {}
    foreach {kind option} {clock -clock_pins data -data_pins output -output_pins} {
        foreach pin [all_registers $option -edge_triggered] {
            set name [get_full_name $pin]
            if {$kind eq "data" && ![string match */D $name]} {
                continue
            }
            dict lappend pins [instance_of $name] $kind $pin
        }
    }
    return $pins
}

proc pin_of {pins instance kind} {
    if {![dict exists $pins $instance]} {
        error "no register $instance"
    }
    set found [dict get [dict get $pins $instance] $kind]
    return $found
}

# Registers of tree `to` whose data input a register of tree `from` drives,
# and those registers of `from`
proc crossing_registers {registers pins from to} {
    set outputs {}
    dict for {instance tree} $registers {
        if {$tree eq $from} {
            lappend outputs [pin_of $pins $instance output]
        }
    }
    set captures {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        set instance [instance_of $name]
        if {[string match */D $name] && [dict exists $registers $instance] &&
            [dict get $registers $instance] eq $to} {
            lappend captures $instance
        }
    }
    set captures [lsort -unique $captures]
    set launches {}
    if {[llength $captures]} {
        set inputs [lmap instance $captures {pin_of $pins $instance data}]
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            set instance [instance_of [get_full_name $pin]]
            if {[dict exists $registers $instance] && [dict get $registers $instance] eq $from} {
                lappend launches $instance
            }
        }
    }
    return [list [lsort -unique $launches] $captures]
}

# First registers after the ports, or those that drive them
proc phy_registers {direction pattern} {
    set found {}
    if {$direction eq "input"} {
        foreach pin [get_fanout -from [get_ports $pattern] -endpoints_only -flat] {
            if {[string match */D [get_full_name $pin]]} {
                lappend found [instance_of [get_full_name $pin]]
            }
        }
    } else {
        foreach pin [get_fanin -to [get_ports $pattern] -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                lappend found [instance_of [get_full_name $pin]]
            }
        }
    }
    lsort -unique $found
}

# ---------------------------------------------------------------------------
# Latency
# ---------------------------------------------------------------------------

# Clock arrival at a pin from the source edge that triggers it. A rise and
# a fall come from source edges half a period apart, so the earlier of the
# two arrivals is the one from the edge at time zero, whether or not the
# path inverts.
proc arrival {pin side} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    if {$rise eq "" || $fall eq ""} {
        error "no clock arrives at [get_full_name $pin]"
    }
    expr {min($rise, $fall)}
}

# Midway between early and late, as the flow reports latency
proc midway_latency {pins instance} {
    set pin [pin_of $pins $instance clock]
    expr {([arrival $pin min] + [arrival $pin max]) / 2.0}
}

# Lowest and highest latency of a set, with the registers that set them
proc spread {latencies instances} {
    if {[llength $instances] == 0} {
        error "no register in the set"
    }
    set low  {inf ""}
    set high {-inf ""}
    foreach instance $instances {
        set value [dict get $latencies $instance]
        if {$value < [lindex $low 0]} {
            set low [list $value $instance]
        }
        if {$value > [lindex $high 0]} {
            set high [list $value $instance]
        }
    }
    list {*}$low {*}$high
}

proc members {registers args} {
    set found {}
    dict for {instance tree} $registers {
        set partition [partition_of $instance]
        if {[dict exists $args -tree] && [dict get $args -tree] ne $tree} {
            continue
        }
        if {[dict exists $args -partition] && [dict get $args -partition] ne $partition} {
            continue
        }
        lappend found $instance
    }
    return $found
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

foreach mode {full half} {
    if {[catch {link_mode $mode} message]} {
        item "$mode design" "not evaluated: [lindex [split $message \n] 0]" FAIL
        continue
    }

    set pins [register_pins]

    # Trees and crossings once, at full rate
    if {![info exists registers]} {
        run_item "$mode registers" {
            set registers [tree_registers]
            if {[dict size $registers] == 0} {
                error "no register found on a tree"
            }
            set crossings {}
            foreach from $crossing_trees {
                foreach to $crossing_trees {
                    if {$from ne $to} {
                        dict set crossings "$from/$to" [crossing_registers $registers $pins $from $to]
                    }
                }
            }
            set phy {}
            foreach {name direction pattern} $phy_groups {
                dict set phy $name [phy_registers $direction $pattern]
            }
        }
        if {![info exists phy]} {
            continue
        }
    }

    run_item "$mode latency" {
        set latencies {}
        dict for {instance tree} $registers {
            dict set latencies $instance [midway_latency $pins $instance]
        }
    }
    if {![info exists latencies]} {
        continue
    }

    # Skew within each partition, the worst of its trees
    foreach partition {u_pair0 u_pair1 u_pair2 u_pair3} {
        run_item "$mode skew in $partition" {
            set worst {-1 "" 0}
            foreach tree [dict keys $tree_clocks] {
                set instances [members $registers -tree $tree -partition $partition]
                if {[llength $instances] == 0} {
                    error "no register on the $tree tree"
                }
                lassign [spread $latencies $instances] low - high -
                if {$high - $low > [lindex $worst 0]} {
                    set worst [list [expr {$high - $low}] $tree [llength $instances]]
                }
            }
            lassign $worst skew tree count
            item "$mode skew in $partition" [format "%.3f ns, %s tree of %d (limit %g)" $skew $tree $count \
                                                 $partition_skew_limit] \
                [verdict {$skew <= $partition_skew_limit}]
        }
    }

    # Skew of each tree over the block
    foreach tree [dict keys $tree_clocks] {
        run_item "$mode skew of $tree tree" {
            set instances [members $registers -tree $tree]
            lassign [spread $latencies $instances] low - high -
            item "$mode skew of $tree tree" [format "%.3f ns, %d registers, %.3f to %.3f (limit %g)" \
                                                 [expr {$high - $low}] [llength $instances] $low $high \
                                                 $block_skew_limit] \
                [verdict {$high - $low <= $block_skew_limit}]
        }
    }

    # Every launching and capturing register of a crossing together, which
    # bounds the skew of each pair among them
    dict for {pair sets} $crossings {
        run_item "$mode crossing $pair" {
            lassign $sets launches captures
            if {[llength $captures] == 0 && $pair in $required_crossings} {
                item "$mode crossing $pair" "no crossing path" FAIL
            } elseif {[llength $captures] == 0} {
                item "$mode crossing $pair" "no crossing path" N/A
            } else {
                lassign [spread $latencies [concat $launches $captures]] low - high -
                item "$mode crossing $pair" [format "%.3f ns, %d launch and %d capture registers (limit %g)" \
                                                 [expr {$high - $low}] [llength $launches] [llength $captures] \
                                                 $block_skew_limit] \
                    [verdict {$high - $low <= $block_skew_limit}]
            }
        }
    }

    # Insertion delay of every register clock pin, latches and the muxes'
    # own registers included, on the late side
    run_item "$mode insertion delay" {
        set worst {-inf ""}
        set count 0
        foreach pin [all_registers -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![string match sg13g2_* [get_property $cell ref_name]]} {
                continue
            }
            if {[catch {arrival $pin max} late]} {
                continue
            }
            incr count
            if {$late > [lindex $worst 0]} {
                set worst [list $late [get_full_name $pin]]
            }
        }
        lassign $worst late pin
        item "$mode insertion delay" [format "%.3f ns at %s, %d pins (limit %g)" $late $pin $count $insertion_limit] \
            [verdict {$count > 0 && $late <= $insertion_limit}]
    }

    foreach {name direction pattern} $phy_groups {
        run_item "$mode latency of $name registers" {
            set instances [dict get $phy $name]
            if {[llength $instances] == 0} {
                error "no register found at $pattern"
            }
            foreach instance $instances {
                if {![dict exists $latencies $instance]} {
                    dict set latencies $instance [midway_latency $pins $instance]
                }
            }
            lassign [spread $latencies $instances] low - high -
            item "$mode latency of $name registers" [format "%.3f to %.3f ns, %d registers (%g +/- %g)" \
                                                       $low $high [llength $instances] $phy_latency $phy_tolerance] \
                [verdict {$low >= $phy_latency - $phy_tolerance && $high <= $phy_latency + $phy_tolerance}]
        }
    }
    unset latencies
}

finish
