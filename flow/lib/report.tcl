# ===========================================================================
# report.tcl : cell counts and timing summaries
# ===========================================================================

# Same classes as the synthesis count
proc cell_class {master} {
    if {[$master isBlock]} {
        return macros
    }
    switch -glob [$master getName] {
        sg13g2_tie*     { return ties }
        sg13g2_buf_*    { return buffers }
        sg13g2_dlygate* { return buffers }
        sg13g2_*df*     { return registers }
        sg13g2_dl*      { return registers }
        sg13g2_fill*    { return fill }
        sg13g2_decap*   { return fill }
        default         { return gates }
    }
}

proc write_cell_count {file} {
    set block   [ord::get_db_block]
    set classes {registers gates buffers ties macros}
    foreach class [concat $classes fill] {
        set count($class) 0
        set area($class)  0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class  [cell_class $master]
        incr count($class)
        set area($class) [expr {$area($class) + [master_area $master]}]
    }

    set report [open $file w]
    puts $report [format "%-12s %10s %14s" class cells area_um2]
    set cells 0
    set cell_area 0.0
    foreach class $classes {
        puts $report [format "%-12s %10d %14.1f" $class $count($class) $area($class)]
        if {$class ne "macros"} {
            incr cells $count($class)
            set cell_area [expr {$cell_area + $area($class)}]
        }
    }
    puts $report [format "%-12s %10d %14.1f" "std cells" $cells $cell_area]

    # Utilization over the rows, which the macros and their halos have cut
    set unit [$block getDbUnitsPerMicron]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($unit * $unit)}]
    }
    puts $report [format "%-12s %25.3f" utilization [expr {$cell_area / $row_area}]]
    close $report
}

# Setup slack by capturing clock, over every path group, then the worst
# paths of each group
proc write_timing_summary {file path_count} {
    set worst {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin   [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 1]} {
            set clock [get_property $end endpoint_clock]
            dict set worst $pin [list [expr {$clock eq "" ? "none" : [get_name $clock]}] $slack]
        }
    }

    set report [open $file w]
    puts $report [format "%-12s %10s %10s %12s %8s %8s" clock period_ns wns_ns tns_ns failing ends]
    foreach clock [all_clocks] {
        set name    [get_name $clock]
        set wns     ""
        set tns     0.0
        set failing 0
        set ends    0
        foreach {pin entry} $worst {
            lassign $entry end_clock slack
            if {$end_clock ne $name} {
                continue
            }
            incr ends
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        if {$wns eq ""} {
            puts $report [format "%-12s %10.3f %10s %12s %8s %8d" $name [get_property $clock period] - - - 0]
        } else {
            puts $report [format "%-12s %10.3f %10.3f %12.3f %8d %8d" $name [get_property $clock period] \
                              $wns $tns $failing $ends]
        }
    }
    puts $report ""
    close $report
    report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $file
}

proc band_area_of {name band_areas} {
    foreach {pattern area} $band_areas {
        if {[string match $pattern $name]} {
            return $area
        }
    }
    return band
}

# Horizontal tracks across the band at each cut against the nets that must
# cross it. A net spans at least from the lowest right end to the highest
# left end of its terminals, where a pin is a point and a cell stands for
# the x range of its band area.
proc write_band_tracks {file cuts band_areas area_span band_top sram_spans sram_top metal5_blocked} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set tech  [ord::get_db_tech]

    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set right_end inf
        set left_end  -inf
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set right_end [expr {min($right_end, $x)}]
            set left_end  [expr {max($left_end, $x)}]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set box [$iterm getBBox]
                set low  [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
                set high $low
            } else {
                lassign [dict get $area_span [band_area_of [$inst getName] $band_areas]] low high
            }
            set right_end [expr {min($right_end, $high)}]
            set left_end  [expr {max($left_end, $low)}]
        }
        if {$right_end < $left_end} {
            lappend spans [list $right_end $left_end]
        }
    }

    set metal3_pitch [expr {double([[$tech findLayer Metal3] getPitch]) / $unit}]
    set metal5_pitch [expr {double([[$tech findLayer Metal5] getPitch]) / $unit}]

    set report [open $file w]
    puts $report [format "%-20s %9s %8s %8s %8s %6s %6s" cut x_um Metal3 Metal5 tracks nets use]
    foreach cut $cuts {
        lassign $cut x label
        set over_sram 0
        foreach span $sram_spans {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set over_sram 1
            }
        }
        if {$over_sram} {
            set metal3 [expr {int(($band_top - $sram_top) / $metal3_pitch)}]
            set metal5 [expr {int(($band_top - $metal5_blocked) / $metal5_pitch)}]
        } else {
            set metal3 [expr {int($band_top / $metal3_pitch)}]
            set metal5 [expr {int($band_top / $metal5_pitch)}]
        }
        set nets 0
        foreach span $spans {
            if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
                incr nets
            }
        }
        set tracks [expr {$metal3 + $metal5}]
        puts $report [format "%-20s %9.2f %8d %8d %8d %6d %5.0f%%" $label $x $metal3 $metal5 $tracks $nets \
                          [expr {100.0 * $nets / $tracks}]]
    }
    close $report
}

# Worst setup and hold slack and total negative slack of each clock, for one
# mode at one corner, added to a summary file
proc append_timing_summary {file mode corner} {
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            set name  [expr {$clock eq "" ? "none" : [get_name $clock]}]
            set slack [get_property $path slack]
            set pin   [get_full_name [get_property $path endpoint]]
            if {![info exists worst($delay,$name,$pin)] || $slack < $worst($delay,$name,$pin)} {
                set worst($delay,$name,$pin) $slack
            }
        }
    }

    set new [expr {![file exists $file]}]
    set out [open $file a]
    if {$new} {
        puts $out [format "%-6s %-5s %-10s %10s %12s %8s %10s %12s %8s" \
                       mode corner clock setup_wns setup_tns failing hold_wns hold_tns failing]
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set line [format "%-6s %-5s %-10s" $mode $corner $clock]
        foreach delay {max min} {
            set wns ""
            set tns 0.0
            set failing 0
            foreach key [array names worst $delay,$clock,*] {
                set slack $worst($key)
                if {$wns eq "" || $slack < $wns} {
                    set wns $slack
                }
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
            if {$wns eq ""} {
                append line [format " %10s %12s %8s" - - -]
            } else {
                append line [format " %10.3f %12.3f %8d" $wns $tns $failing]
            }
        }
        puts $out $line
    }
    close $out
}

# Violations that the router left, antenna faults and wire length
proc write_route_report {file drc_file} {
    set violations 0
    if {[file exists $drc_file]} {
        set in [open $drc_file]
        foreach line [split [read $in] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $in
    }
    set antennas [check_antennas]

    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set length 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
    }

    set out [open $file w]
    puts $out [format "%-28s %12d" "router violations" $violations]
    puts $out [format "%-28s %12d" "antenna violations" $antennas]
    puts $out [format "%-28s %12.0f um" "signal wire length" [expr {double($length) / $unit}]]
    close $out
}

# Gcell edges that the global route fills past the reserve that the layer
# adjustments keep. A route with an edge past its tracks has stopped the
# stage before this.
proc write_congestion_report {file congestion_file} {
    set edges  0
    set excess 0
    set in [open $congestion_file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr edges
            incr excess [expr {$usage - $capacity}]
        }
    }
    close $in
    set out [open $file w]
    puts $out [format "%-40s %8d" "gcell edges over the adjusted capacity" $edges]
    puts $out [format "%-40s %8d" "tracks taken from the reserve" $excess]
    puts $out [format "%-40s %8d" "gcell edges over the tracks" 0]
    close $out
}

# Worst recovery and removal slack at the asynchronous reset pins, for one
# mode at one corner, added to a summary file
proc append_reset_summary {file mode corner} {
    set pins [get_pins */RESET_B]
    set new [expr {![file exists $file]}]
    set out [open $file a]
    if {$new} {
        puts $out [format "%-6s %-5s %8s %14s %8s %14s %8s" mode corner pins recovery_wns failing removal_wns failing]
    }
    set line [format "%-6s %-5s %8d" $mode $corner [llength $pins]]
    foreach delay {max min} {
        set wns ""
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
            }
            if {$slack < 0} {
                incr failing
            }
        }
        append line [expr {$wns eq "" ? [format " %14s %8s" - -] : [format " %14.3f %8d" $wns $failing]}]
    }
    puts $out $line
    close $out
}
