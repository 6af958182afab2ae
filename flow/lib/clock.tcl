# ===========================================================================
# clock.tcl : tree roots, root delay and latency figures
# ===========================================================================

# The net of a port, or of a cell's output pin given as CELL/PIN
proc root_net {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $name -> cell pin]} {
        set iterm [[$block findInst $cell] findITerm $pin]
    } else {
        set iterm [$block findBTerm $name]
    }
    return [$iterm getNet]
}

proc skipped {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Latency of each rising-edge register clock pin of a clock, midway between
# early and late, leaving out macros and the cells that match skip
proc register_latencies {clock skip} {
    set latencies {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [skipped [get_full_name $cell] $skip]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        dict set latencies [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $latencies
}

proc mean_latency {latencies} {
    if {[dict size $latencies] == 0} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}
}

# A buffer on a clock net whose cells the netlist keeps, such as the
# clock muxes. Their hold is lifted for the insertion, which leaves the
# cells themselves as they are, and set again after it.
proc insert_clock_buffer {net_name args} {
    set kept {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    set buffer [insert_buffer {*}$args]
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    set_dont_touch $buffer
    return $buffer
}

# Buffers after the driver of a tree's root net, one at a time, until the
# tree's mean latency is as near the target as one more allows: first of
# the coarse cell, then of the fine one. They are kept from later repair.
proc delay_clock_root {root clock target cells skip} {
    estimate_parasitics -placement
    set latency [mean_latency [register_latencies $clock $skip]]
    set added   {}
    foreach cell $cells {
        while {$latency < $target && [llength $added] < 60} {
            # Taking a buffer back merges its nets, so the root net is
            # looked up afresh each time
            set net_name [[root_net $root] getName]
            set inst [insert_clock_buffer $net_name -buffer_cell $cell -net $net_name -buffer_name ${net_name}_delay]
            estimate_parasitics -placement
            set next [mean_latency [register_latencies $clock $skip]]
            if {$next - $target > $target - $latency} {
                unset_dont_touch $inst
                remove_buffers [list [get_full_name $inst]]
                break
            }
            set latency $next
            lappend added $cell
        }
    }
    estimate_parasitics -placement
    puts [format "root delay of %s: %s, mean latency %.3f ns" $clock $added $latency]
    return [llength $added]
}

# Takes out the tree builder's buffers between a clock port and the buffers
# that the flow placed at its roots, which are kept cells, so that the port
# drives those directly. Returns the number taken out.
proc remove_port_buffers {port} {
    set block   [ord::get_db_block]
    set net     [[$block findBTerm $port] getNet]
    set removed 0
    set found   1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst isDoNotTouch] ||
                ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            set below  [$output getNet]
            foreach load [$below getITerms] {
                if {$load eq $output} {
                    continue
                }
                set load_inst [$load getInst]
                set kept [$load_inst isDoNotTouch]
                $load_inst setDoNotTouch 0
                $load disconnect
                $load connect $net
                $load_inst setDoNotTouch $kept
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $below
            incr removed
            set found 1
            break
        }
    }
    return $removed
}

proc pin_arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Moves a clock pin off its leaf net, onto the first net up the tree that
# arrives at least the given time earlier, through a buffer of its own. Tree
# buffers left without a load are removed. Returns how much earlier the pin
# is then clocked.
proc advance_clock_pin {inst_name pin_name advance cell} {
    set block  [ord::get_db_block]
    set iterm  [[$block findInst $inst_name] findITerm $pin_name]
    set before [pin_arrival $inst_name/$pin_name]
    set leaf   [$iterm getNet]
    set net    $leaf
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            break
        }
        set inst [$driver getInst]
        if {[pin_arrival [$inst getName]/[[$driver getMTerm] getName]] <= $before - $advance} {
            break
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }

    $iterm disconnect
    $iterm connect $net
    insert_clock_buffer [$net getName] -buffer_cell $cell -load_pins [list $inst_name/$pin_name] \
        -buffer_name [string map {. _} $inst_name]_clock

    while {[llength [$leaf getITerms]] == 1} {
        set driver [net_driver $leaf]
        set inst   [$driver getInst]
        set leaf   [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
    }

    estimate_parasitics -placement
    expr {$before - [pin_arrival $inst_name/$pin_name]}
}

# Latency and skew of each tree, of the registers given, and the clock
# arrival at the pins of blocks given by pattern
proc write_latency_report {file trees skip groups {block_pins {}}} {
    set out [open $file w]
    puts $out [format "%-24s %8s %9s %9s %9s %9s" tree registers min_ns mean_ns max_ns skew_ns]
    foreach {name clock} $trees {
        report_latency_line $out $name [register_latencies $clock $skip]
    }
    foreach {name clock pins} $groups {
        set all [register_latencies $clock $skip]
        set picked {}
        foreach pin $pins {
            if {[dict exists $all $pin]} {
                dict set picked $pin [dict get $all $pin]
            }
        }
        report_latency_line $out $name $picked
    }
    foreach {name pattern} $block_pins {
        set arrivals {}
        foreach pin [get_pins $pattern] {
            dict set arrivals [get_full_name $pin] \
                [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        }
        report_latency_line $out $name $arrivals
    }
    close $out
}

proc report_latency_line {out name latencies} {
    if {[dict size $latencies] == 0} {
        puts $out [format "%-24s %8d %9s %9s %9s %9s" $name 0 - - - -]
        return
    }
    set values [dict values $latencies]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-24s %8d %9.3f %9.3f %9.3f %9.3f" $name [llength $values] $low \
                   [mean_latency $latencies] $high [expr {$high - $low}]]
}

# Clock pins of the first registers after the given inputs, and of those
# that drive the given outputs
proc port_register_pins {inputs outputs} {
    set pins {}
    if {[llength $inputs]} {
        foreach end [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
                lappend pins [get_full_name $pin]
            }
        }
    }
    if {[llength $outputs]} {
        foreach start [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock"] {
                lappend pins [get_full_name $pin]
            }
        }
    }
    lsort -unique $pins
}

# Late arrival at the slow corner, with two corners loaded
proc pin_late_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

# Delays the earlier clock pins of each block towards the latest of its
# pins, by at most one buffer of the given cell a call, and only where a pin
# lags by more than 60% of the cell's delay, so that the block's clocks
# arrive together as in its own sign-off. Returns the buffers added.
proc align_block_clock_pins {blocks pins cell stage_delay} {
    set added 0
    foreach inst $blocks {
        set name [$inst getName]
        set arrivals {}
        foreach pin $pins {
            dict set arrivals $pin [pin_late_arrival $name/$pin]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
        set stages {}
        set joint  $arrivals
        foreach pin $pins {
            set count [expr {min(1, int(($latest - [dict get $arrivals $pin]) / $stage_delay + 0.4))}]
            dict set stages $pin $count
            dict set joint $pin [expr {[dict get $arrivals $pin] + $count * $stage_delay}]
        }

        # A stage that would leave the pins further apart than they are is
        # not added. Each pass had otherwise moved the latest pin on, and
        # three passes left 0.139 ns where one had left 0.092. The stages
        # are judged together first, since two early pins may each widen
        # the spread alone and narrow it together (word and transmit pins
        # 0.10 ns ahead of the core pin). Otherwise each is judged alone.
        if {[tcl::mathfunc::max {*}[dict values $joint]] - [tcl::mathfunc::min {*}[dict values $joint]] >= $spread} {
            foreach pin $pins {
                set after [dict replace $arrivals $pin [dict get $joint $pin]]
                set now [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
                if {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]] >= $now} {
                    dict set stages $pin 0
                } else {
                    set arrivals $after
                }
            }
        } else {
            set arrivals $joint
        }
        foreach pin $pins {
            set count [dict get $stages $pin]
            puts [format "clock pin %s/%s: %.3f ns, %d stages to %.3f ns" $name $pin \
                      [dict get $arrivals $pin] $count $latest]
            for {set stage 0} {$stage < $count} {incr stage} {
                set net [[[$inst findITerm $pin] getNet] getName]
                insert_clock_buffer $net -buffer_cell $cell -load_pins [list $name/$pin] \
                    -buffer_name ${name}_${pin}_align
                incr added
            }
        }
    }
    return $added
}
