# ===========================================================================
# views_ports.tcl : port timing figures for the hand-off view check
# ===========================================================================

proc need_file {file} {
    if {![file readable $file]} {
        error "$file is missing"
    }
    return $file
}

proc clock_of {end side} {
    set clock [get_property $end $side]
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

# Every figure counts from the port pin, so that the driver of the port is
# counted once whichever side sets the port's delay. An input gives the
# latest arrival that meets setup and the earliest that meets hold at each
# capture clock, an output its latest and earliest arrival from each launch
# clock. A figure under a path delay exception is marked as bounded.
proc port_figures {} {
    set figures {}
    set delays  {}

    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {kind delay} {setup max hold min} {
            foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set arrival [get_property [lindex [get_property $end points] 0] arrival]
                set slack   [get_property $end slack]
                set value   [expr {$kind eq "setup" ? $arrival + $slack : $arrival - $slack}]
                set key     [list $kind $name [clock_of $end endpoint_clock]]
                set figure  [list $value $slack [$end is_path_delay] [$end target_clk_time]]
                if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 1]} {
                    dict set figures $key $figure
                }
                dict set delays [list $name [clock_of $end startpoint_clock] $delay] $arrival
            }
        }
    }

    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {kind delay} {late max early min} {
            foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set points  [get_property $end points]
                set arrival [get_property [lindex $points end] arrival]
                set start   [get_property [lindex $points 0] arrival]
                set slack   [get_property $end slack]
                set key     [list $kind $name [clock_of $end startpoint_clock]]
                if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 1]} {
                    dict set figures $key [list $arrival $slack [$end is_path_delay] $start]
                }
            }
        }
    }
    return [list $figures $delays]
}

proc write_port_figures {out} {
    lassign [port_figures] figures delays
    set count 0
    dict for {key figure} $figures {
        lassign $figure value slack bounded edge
        puts $out [format "figure %s %s %s %.6f %.6f %d %.6f" {*}$key $value $slack $bounded $edge]
        incr count
    }
    dict for {key arrival} $delays {
        puts $out [format "delay %s %s %s %.6f" {*}$key $arrival]
        incr count
    }
    return $count
}
