# ===========================================================================
# delivered_clocks.tcl : top clock arrivals at the partitions' pins
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set sdc    $::env(MODE_SDC)
set mode   [file rootname [file tail $sdc]]

source flow/$design/setup.tcl

set ::clock_tree_built 1
read_libraries $corner
read_db $build/final.odb
read_spef $build/final_timing_$corner.spef
read_constraints $sdc
read_spef $build/final_timing_$corner.spef

# ---------------------------------------------------------------------------
# Clock paths
# ---------------------------------------------------------------------------

# Pins from a clock pin back to the clock's port, through the one input of
# each cell that carries the clock in this mode
proc clock_path {pin_name clock} {
    set path {}
    set pin [get_pins $pin_name]
    while {1} {
        set path [linsert $path 0 [get_full_name $pin]]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
            return $path
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "no single driver for [get_full_name $net]"
        }
        set path [linsert $path 0 [get_full_name $driver]]
        set carrying {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {$clock in [lmap found [get_property $input clocks] {get_name $found}]} {
                lappend carrying $input
            }
        }
        if {[llength $carrying] != 1} {
            error "[llength $carrying] inputs carry $clock at [get_full_name $driver]"
        }
        set pin [lindex $carrying 0]
    }
}

proc pin_clock {pin_name} {
    set clocks [lmap found [get_property [get_pins $pin_name] clocks] {get_name $found}]
    if {[llength $clocks] != 1} {
        error "$pin_name carries [llength $clocks] clocks: $clocks"
    }
    return [lindex $clocks 0]
}

# Late less early arrival at the last pin that two clock paths share, which
# the reconvergence pessimism removal gives back. Paths of two clocks share
# nothing that counts.
proc common_credit {first second} {
    if {[pin_clock $first] ne [pin_clock $second]} {
        return [list 0.0 -]
    }
    set first_path  [clock_path $first [pin_clock $first]]
    set second_path [clock_path $second [pin_clock $second]]
    set common ""
    foreach a $first_path b $second_path {
        if {$a ne $b} {
            break
        }
        set common $a
    }
    if {$common eq "" || [get_ports -quiet $common] ne ""} {
        return [list 0.0 port]
    }
    set pin [get_pins $common]
    list [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}] $common
}

# ---------------------------------------------------------------------------
# Arrivals and spreads
# ---------------------------------------------------------------------------

# Rising arrivals, early and late, at each instance's clock pins, and for
# each pair of pins the spread that a transfer from the first to the second
# meets: hold takes the capture pin's late arrival less the launch pin's
# early one, setup the reverse, both less the shared path's credit
# The ring pin, which the top does not align, counts in scan shift
set clock_pins [expr {$mode eq "shift" ? [concat $aligned_clock_pins clk_ring] : $aligned_clock_pins}]

set out [open $::env(ARRIVALS) w]
foreach inst [instances_of $partition] {
    set name [$inst getName]
    foreach pin $clock_pins {
        set full [get_pins $name/$pin]
        puts $out [format "arrival %-5s %-4s %-8s %-9s %-9s %8.4f %8.4f %8.4f %8.4f" $mode $corner $name $pin \
                       [pin_clock $name/$pin] [get_property $full arrival_min_rise] [get_property $full arrival_max_rise] \
                       [get_property $full arrival_min_fall] [get_property $full arrival_max_fall]]
    }
    foreach launch $clock_pins {
        foreach capture $clock_pins {
            if {$launch eq $capture} {
                continue
            }
            lassign [common_credit $name/$launch $name/$capture] credit common
            set launch_pin  [get_pins $name/$launch]
            set capture_pin [get_pins $name/$capture]
            set hold  [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_min_rise] - $credit}]
            set setup [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_min_rise] - $credit}]
            puts $out [format "spread  %-5s %-4s %-8s %-9s %-9s %8.4f %8.4f %8.4f %s" $mode $corner $name $launch $capture \
                           $hold $setup $credit $common]

            # A lockup latch opens on the launch clock's falling edge: its
            # latency, late and early, against the capture pin's rise
            set half_period [expr {[get_property [get_clocks [pin_clock $name/$launch]] period] / 2.0}]
            set late  [expr {[get_property $launch_pin arrival_max_fall] - $half_period \
                                 - [get_property $capture_pin arrival_min_rise] - $credit}]
            set early [expr {[get_property $launch_pin arrival_min_fall] - $half_period \
                                 - [get_property $capture_pin arrival_max_rise] + $credit}]
            puts $out [format "fall    %-5s %-4s %-8s %-9s %-9s %8.4f %8.4f" $mode $corner $name $launch $capture $late $early]
        }
    }
}
close $out
