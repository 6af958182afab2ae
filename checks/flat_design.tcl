# ===========================================================================
# flat_design.tcl : daq_top linked flat with its routed partitions
# ===========================================================================

set build  $::env(BUILD_ROOT)
set corner $::env(CORNER)
set report [open $::env(CHECK_REPORT) w]
set failures 0

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

proc item {name figure status} {
    global report failures
    set line [format "%-44s %-58s %s" $name $figure $status]
    puts $report $line
    flush $report
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc verdict {condition} {
    expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}
}

# An item that stops on an error fails, and the items after it still run
proc run_item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name "not evaluated: [lindex [split $message \n] 0]" FAIL
    }
}

proc finish {} {
    global report failures
    close $report
    exit [expr {$failures > 0}]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

proc need_file {file} {
    if {![file readable $file]} {
        error "$file is missing"
    }
    return $file
}

# A design that can't be read fails as an item of its own
proc read_design {} {
    global build corner spefs partition_spef
    set spefs [list "" [need_file $build/daq_top/final_timing_$corner.spef]]
    set partition_spef [need_file [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) :
                                        "$build/link_pair/final_timing_$corner.spef"}]]
    foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
        read_liberty [need_file $lib]
    }
    need_file $build/link_pair/final.v
    need_file $build/daq_top/final.v
}

if {[catch read_design message]} {
    item "design $corner" "not evaluated: [lindex [split $message \n] 0]" FAIL
    finish
}

proc read_parasitics {} {
    global spefs
    foreach {path file} $spefs {
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}

# The design is read and linked again for every mode, so that each mode's
# SDC is read with no scene of another mode defined. The port budgets take
# the mean clock arrival over every scene that exists when they are read,
# and a scene of another mode moves their reference register. OpenSTA
# drops the netlists at each link, so they are read each time.
proc link_mode {mode} {
    global build spefs partition_spef
    read_verilog $build/link_pair/final.v
    read_verilog $build/daq_top/final.v
    link_design daq_top
    set partitions [get_cells -quiet -filter "ref_name == link_pair" *]
    if {[llength $partitions] != 4} {
        error "[llength $partitions] instances of link_pair, 4 expected"
    }
    set spefs [lrange $spefs 0 1]
    foreach instance $partitions {
        lappend spefs [get_full_name $instance] $partition_spef
    }

    # Loads that the SDC sets are timed right only with the wires read
    # again after it
    set ::clock_tree_built 1
    read_parasitics
    read_sdc constraints/daq_top/$mode.sdc
    source checks/flat_crossings.tcl
    read_parasitics
}

# Drivers with loads and no extracted wires. The old scan-out buffers that
# stitching leaves without a load have no wires and are not counted.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend loaded [string map {\\ ""} $name]
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                       [get_ports -quiet -of_objects $net -filter "direction == output"]]] > 0} {
            lappend loaded [string map {\\ ""} $name]
        }
    }
    return $loaded
}
