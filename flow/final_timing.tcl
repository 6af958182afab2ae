# ===========================================================================
# final_timing.tcl : routed timing of one mode at one corner
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set sdc    $::env(MODE_SDC)

source flow/$design/setup.tcl

set ::clock_tree_built 1
read_libraries $corner
read_db $build/final.odb
write_extracted_wires $build/final_timing_$corner.spef $corner
read_spef $build/final_timing_$corner.spef
read_constraints $sdc
read_spef $build/final_timing_$corner.spef

append_timing_summary $build/final_timing.rpt [file rootname [file tail $sdc]] $corner
append_reset_summary $build/final_reset_timing.rpt [file rootname [file tail $sdc]] $corner

# Latency and skew of every clock in the functional modes, the PHY-facing
# registers and the partitions' clock pins among them
set mode [file rootname [file tail $sdc]]
if {$mode ne "shift"} {
    set trees {}
    foreach clock [all_clocks] {
        lappend trees [get_name $clock] [get_name $clock]
    }
    set groups {}
    foreach {name inputs outputs clock} $port_groups {
        lappend groups $name $clock [port_register_pins $inputs $outputs]
    }
    write_latency_report $build/final_latency_${mode}_$corner.rpt $trees $latency_skip $groups $block_clock_pins
}

# Arrival at each partition's aligned clock pins, and their spread
if {[info exists partition] && $mode ne "shift"} {
    set out [open $build/final_alignment_${mode}_$corner.rpt w]
    puts $out [format "%-12s %s %9s" partition [join [lmap pin $aligned_clock_pins {format %9s $pin}] " "] spread]
    foreach inst [instances_of $partition] {
        set arrivals [lmap pin $aligned_clock_pins {pin_arrival [$inst getName]/$pin}]
        puts $out [format "%-12s %s %9.3f" [$inst getName] [join [lmap value $arrivals {format %9.3f $value}] " "] \
                       [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    close $out
}
