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

# Takes out the tree builder's buffers below a net, down to kept cells or
# cells that are no buffers, so that the net's driver drives those directly.
# Returns the number taken out.
proc remove_net_buffers {net} {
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

# The same between a clock port and the buffers that the flow placed at its
# roots, which are kept cells
proc remove_port_buffers {port} {
    remove_net_buffers [[[ord::get_db_block] findBTerm $port] getNet]
}

proc pin_arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Moves a clock pin off its leaf net, onto the first net up the tree that
# arrives at least the given time earlier and has room for one more load,
# through a buffer of its own. Tree buffers left without a load are removed.
# Returns how much earlier the pin is then clocked.
proc advance_clock_pin {inst_name pin_name advance cell max_loads} {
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
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[pin_arrival [$inst getName]/[[$driver getMTerm] getName]] <= $before - $advance && $loads < $max_loads} {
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

# Early arrival at the fast corner, with two corners loaded
proc pin_early_arrival {name} {
    get_property [get_pins $name] arrival_min_rise
}

# The larger of the spreads of a block's clock pins at the two corners
proc block_pin_spread {name pins} {
    set spreads {}
    foreach arrival {pin_late_arrival pin_early_arrival} {
        set times [lmap pin $pins {$arrival $name/$pin}]
        lappend spreads [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
    tcl::mathfunc::max {*}$spreads
}

# A buffer stage moves a pin by 0.15 ns or more at the slow corner and by
# less than half that at the fast one, so the pins that the alignment
# leaves together at one corner can stand 0.08 ns apart at the other. Each
# block then takes, one at a time, the change that leaves its pins closest
# together at both corners: a pin's own driver, where it drives that pin
# alone, sized to another of the given cells, or one more buffer of them
# ahead of a pin. Inserted buffers are judged without wires and sized
# again on the wires of the next pass. Returns the changes made.
proc trim_block_clock_pins {blocks pins cells max_changes} {
    set changes 0
    foreach inst $blocks {
        set name [$inst getName]
        for {set step 0} {$step < $max_changes} {incr step} {
            set before [block_pin_spread $name $pins]
            set best {}
            set best_spread $before
            foreach pin $pins {
                set net [[$inst findITerm $pin] getNet]
                set drivers {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend drivers [$iterm getInst]
                    }
                }
                if {[llength [$net getITerms]] == 2 && [llength $drivers] == 1} {
                    set driver [lindex $drivers 0]
                    set start  [[$driver getMaster] getName]
                    if {$start in $cells} {
                        set kept [$driver isDoNotTouch]
                        $driver setDoNotTouch 0
                        foreach cell $cells {
                            if {$cell eq $start} {
                                continue
                            }
                            replace_cell [$driver getName] $cell
                            set spread [block_pin_spread $name $pins]
                            if {$spread < $best_spread - 0.001} {
                                set best [list size $pin $driver $cell]
                                set best_spread $spread
                            }
                        }
                        replace_cell [$driver getName] $start
                        $driver setDoNotTouch $kept
                    }
                }
                foreach cell $cells {
                    set buffer [insert_clock_buffer [$net getName] -buffer_cell $cell -load_pins [list $name/$pin] \
                                    -buffer_name ${name}_${pin}_trial]
                    set spread [block_pin_spread $name $pins]
                    unset_dont_touch $buffer
                    remove_buffers [list [get_full_name $buffer]]
                    if {$spread < $best_spread - 0.001} {
                        set best [list insert $pin {} $cell]
                        set best_spread $spread
                    }
                }
            }
            if {$best eq {}} {
                break
            }
            lassign $best kind pin driver cell
            if {$kind eq "size"} {
                set kept [$driver isDoNotTouch]
                $driver setDoNotTouch 0
                replace_cell [$driver getName] $cell
                $driver setDoNotTouch $kept
            } else {
                set net [[$inst findITerm $pin] getNet]
                insert_clock_buffer [$net getName] -buffer_cell $cell -load_pins [list $name/$pin] \
                    -buffer_name ${name}_${pin}_trim
            }
            puts [format "clock pins of %s: %s %s %s, spread %.3f to %.3f ns" $name $kind $pin $cell $before $best_spread]
            incr changes
        }
    }
    return $changes
}

# Sinks cut in two at the median of the longer side of their box, until
# each group holds at most max_sinks and spans at most span um each way.
# Sinks are {x y iterm} in database units.
proc split_sinks {sinks span max_sinks unit} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($unit)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $max_sinks && $width <= $span && $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $max_sinks $unit] \
           [split_sinks [lrange $sorted $half end] $span $max_sinks $unit]
}

# Every clock gate goes to the mean place of the registers it clocks, to
# be legalized with the rest. Global placement leaves a gate by its enable
# logic, up to 900 um from its bank, and the tree that the builder then
# made below a gate of a bank spread over the partition took 1.2 ns, which
# it gave the whole domain. So each gate is cloned into copies of at most
# max_sinks registers within span um, each copy on the same clock, enable
# and test pin. A copy then drives its registers with no tree below it.
# Returns the number of gates and of copies.
proc place_clock_gates {span max_sinks} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set gates  0
    set copies 0
    set placed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_*lgcp* [$master getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            error "place_clock_gates: [$inst getName] clocks nothing"
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
        if {[llength $sinks] == 0} {
            error "place_clock_gates: [$inst getName] clocks nothing"
        }
        incr gates

        # The gate stands by its registers, which may lie outside the fence
        # of its module
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        set index 0
        foreach group [split_sinks $sinks $span $max_sinks $unit] {
            if {$index == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
                set clock [odb::dbNet_create $block "[$net getName]_copy$index"]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                [$gate findITerm GCLK] connect $clock
                foreach sink $group {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $clock
                }
                incr copies
            }
            set xs [lmap sink $group {lindex $sink 0}]
            set ys [lmap sink $group {lindex $sink 1}]
            lappend placed [place_on_site $gate [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $placed]
            incr index
        }
    }
    return [list $gates $copies]
}

# Whether a cell at a place would lie partly inside a fence, which neither
# a member nor another cell may
proc straddles_fence {x y width master} {
    set x2 [expr {$x + $width}]
    set y2 [expr {$y + [$master getHeight]}]
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set overlaps [expr {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]}]
            set inside   [expr {$x >= [$box xMin] && $x2 <= [$box xMax] && $y >= [$box yMin] && $y2 <= [$box yMax]}]
            if {$overlaps && !$inside} {
                return 1
            }
        }
    }
    return 0
}

# Puts a cell on the row site nearest to a point, clear of the cells placed
# before it and of fences' edges, and locks it there: the legalizer otherwise pushed gates in a
# full channel up to 400 um from their registers. Returns its box.
proc place_on_site {inst x y taken} {
    set block  [ord::get_db_block]
    set width  [[$inst getMaster] getWidth]
    set rows   {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set row_x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        set row_x [expr {max([$box xMin], min([$box xMax] - $width, $row_x))}]
        lappend rows [list [expr {abs($row_x - $x) + abs([$box yMin] - $y)}] $row_x [$box yMin] [$box xMax] [$row getOrient]]
    }
    foreach candidate [lsort -real -index 0 $rows] {
        lassign $candidate distance cell_x cell_y row_end orient
        set moved 1
        while {$moved && $cell_x + $width <= $row_end} {
            set moved 0
            foreach box $taken {
                lassign $box x1 y1 x2
                if {$y1 == $cell_y && $cell_x < $x2 && $cell_x + $width > $x1} {
                    set cell_x $x2
                    set moved 1
                    break
                }
            }
        }
        if {$cell_x + $width <= $row_end && ![straddles_fence $cell_x $cell_y $width [$inst getMaster]]} {
            $inst setOrient $orient
            $inst setLocation $cell_x $cell_y
            $inst setPlacementStatus LOCKED
            return [list $cell_x $cell_y [expr {$cell_x + $width}]]
        }
    }
    error "place_on_site: no row site for [$inst getName]"
}
