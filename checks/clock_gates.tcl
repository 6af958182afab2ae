# ===========================================================================
# clock_gates.tcl : checks of every clock gate in one mode
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set level   $::env(DESIGN)
set layout  $::env(LAYOUT_DIR)
set corner  $::env(CORNER)
set sdc     $::env(MODE_SDC)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $sdc]]}]
set report  [open $::env(CHECK_REPORT) w]
set failures 0

set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set gate_cell   sg13g2_slgcp_1
set functional  [expr {$mode ne "shift"}]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

proc item {name figure status} {
    global report failures
    puts $report [format "%-52s %-96s %s" $name $figure $status]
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

# Wires extracted from the routed layout at this corner, read again after
# the constraints so that the set loads are timed on them
proc read_design {} {
    global layout level corner sdc
    foreach file [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS) \
                      $::env(CELL_LIB_$corner) $::env(MACRO_LIBS_$corner) $::env(RCX_RULES_$corner)] {
        need_file $file
    }
    read_libraries $corner
    read_db [need_file $layout/$level/final.odb]
    set ::clock_tree_built 1
    set spef $::env(WIRES)
    file delete $spef
    write_extracted_wires $spef $corner
    read_spef [need_file $spef]
    read_sdc [need_file $sdc]
    read_spef $spef
}

if {[catch read_design message]} {
    item "design $mode $corner" "not evaluated: [lindex [split $message \n] 0]" FAIL
    finish
}

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

set gates [lsort [lmap cell [get_cells -quiet -filter "ref_name == $gate_cell" *] {get_full_name $cell}]]

# Gate cells that the synthesis netlist instantiates
proc netlist_gate_count {file} {
    global gate_cell
    set in [open [need_file $file]]
    set count [regexp -all -line "^\\s*$gate_cell\\s" [read $in]]
    close $in
    return $count
}

# The clock tree builder may clone a gate next to parts of its bank. The
# copies are counted apart and each is checked as a gate of its own.
run_item "gate count $mode $corner" {
    set expected [netlist_gate_count $::env(NETLIST)]
    set copies [llength [lsearch -all -regexp $gates {_copy[0-9]+$}]]
    set originals [expr {[llength $gates] - $copies}]
    item "gate count $mode $corner" [format "%d in the layout and %d copies, %d in the netlist" \
                                         $originals $copies $expected] \
        [verdict {$originals == $expected && $expected > 0}]
}
if {[llength $gates] == 0} {
    finish
}

# Clock pins of the registers behind a gate, through the tree's buffers and
# inverters. Any other load is returned apart.
proc bank_of {pin_name} {
    set registers {}
    set others {}
    set drivers [list $pin_name]
    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers driver]
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load is_register_clock]} {
                lappend registers [get_full_name $load]
            } elseif {[string match {sg13g2_buf*} [get_property $cell ref_name]] ||
                      [string match {sg13g2_inv*} [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend drivers [get_full_name $output]
                }
            } else {
                lappend others [get_full_name $load]
            }
        }
    }
    list $registers $others
}

proc latency {pin_name} {
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Worst path end at a pin, or none when the pin is not timed
proc worst_end {delay args} {
    lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0
}

proc slack_text {end} {
    if {$end eq ""} {
        return none
    }
    format %.3f [get_property $end slack]
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

set gate_drivers {}
foreach gate $gates {
    foreach pin [get_pins -of_objects [get_cells $gate]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set gate_drivers [get_full_name $driver] 1
        }
    }
}

run_item "wires $mode $corner" {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text \n] {
        set name [string map {\\ ""} [string trim $line]]
        if {[dict exists $gate_drivers $name]} {
            lappend missing $name
        }
    }
    item "wires $mode $corner" [format "%d of %d gate nets without parasitics %s" \
                                    [llength $missing] [dict size $gate_drivers] [lindex $missing 0]] \
        [verdict {[llength $missing] == 0 && [dict size $gate_drivers] > 0}]
}

# ---------------------------------------------------------------------------
# Each gate
# ---------------------------------------------------------------------------

set worst_setup inf
set worst_hold  inf
set untimed     0
set reset_gates 0
set reset_setup inf
set reset_hold  inf
set reset_untimed {}
set bank_latencies {}

foreach cell $gates {
    set gate [regsub {\.u_cell$} $cell ""]
    run_item "$gate $mode $corner" {
        set setup [worst_end max -to $cell/GATE]
        set hold  [worst_end min -to $cell/GATE]
        set start [expr {$setup eq "" ? "-" : [get_full_name [get_property $setup startpoint]]}]
        set failed [expr {$functional && ($setup eq "" || $hold eq "")}]
        if {$setup eq "" || $hold eq ""} {
            incr untimed
        }
        foreach {end side} [list $setup worst_setup $hold worst_hold] {
            if {$end ne ""} {
                set slack [get_property $end slack]
                set $side [expr {min([set $side], $slack)}]
                if {$slack < $slack_limit} {
                    set failed 1
                }
            }
        }
        set figure [format "GATE %s/%s from %s" [slack_text $setup] [slack_text $hold] $start]

        # The scan enable is a constant in every mode's case analysis, so
        # its check is shown where it is timed and never asked for
        if {!$functional} {
            set scan_setup [worst_end max -to $cell/SCE]
            set scan_hold  [worst_end min -to $cell/SCE]
            append figure [format ", SCE %s/%s" [slack_text $scan_setup] [slack_text $scan_hold]]
            foreach end [list $scan_setup $scan_hold] {
                if {$end ne "" && [get_property $end slack] < $slack_limit} {
                    set failed 1
                }
            }
        }

        # Reset term of the enable, from the synchronizers behind it
        set sources {}
        foreach start_pin [get_fanin -to [get_pins $cell/GATE] -startpoints_only -flat] {
            set name [get_full_name $start_pin]
            if {[regexp {(^|\.)u_reset_[^.]+\.sync} $name]} {
                lappend sources [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock"]
            }
        }
        # Every gate opens while its bank's reset is asserted, so a gate
        # without that term in a functional mode fails
        set reset_figure "reset none"
        if {[llength $sources] == 0 && $functional} {
            set failed 1
        }
        if {[llength $sources] > 0} {
            set reset_max [worst_end max -from $sources -to $cell/GATE]
            set reset_min [worst_end min -from $sources -to $cell/GATE]
            if {$reset_max eq "" || $reset_min eq ""} {
                lappend reset_untimed $gate
                set reset_figure "reset untimed"
                if {$functional} {
                    set failed 1
                }
            } else {
                incr reset_gates
                set reset_setup [expr {min($reset_setup, [get_property $reset_max slack])}]
                set reset_hold  [expr {min($reset_hold, [get_property $reset_min slack])}]
                set reset_figure [format "reset %s/%s" [slack_text $reset_max] [slack_text $reset_min]]
            }
        }
        append figure ", $reset_figure"

        # Latency at the gate and over its bank
        lassign [bank_of $cell/GCLK] registers others
        set bank {}
        foreach pin $registers {
            set value [latency $pin]
            if {$value ne ""} {
                lappend bank $value
            }
        }
        set clock_latency [latency $cell/CLK]
        if {[llength $bank] > 0} {
            set bank_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$bank] [tcl::mathfunc::max {*}$bank]]
            lappend bank_latencies {*}$bank
        } else {
            set bank_range "-"
        }
        if {$clock_latency ne ""} {
            set clock_latency [format %.3f $clock_latency]
        }
        append figure [format ", CLK %s, bank %s (%d)" $clock_latency $bank_range [llength $registers]]
        if {[llength $registers] == 0} {
            append figure ", drives no register"
            set failed 1
        }
        if {[llength $others] > 0} {
            append figure ", [llength $others] other loads"
        }
        item "$gate $mode $corner" $figure [expr {$failed ? "FAIL" : "PASS"}]
    }
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc figure_of {value} {
    if {$value eq "inf"} {
        return none
    }
    format %.3f $value
}

item "gates $mode $corner" \
    [format "%d gates, %d without a check at GATE, worst setup %s, hold %s ns (limit %g)" \
         [llength $gates] $untimed [figure_of $worst_setup] [figure_of $worst_hold] $slack_limit] \
    [verdict {($untimed == 0 || !$functional) && $worst_setup >= $slack_limit && $worst_hold >= $slack_limit}]

item "reset enables $mode $corner" \
    [format "%d of %d gates from a reset synchronizer, %d untimed, worst setup %s, hold %s ns" \
         $reset_gates [llength $gates] [llength $reset_untimed] [figure_of $reset_setup] [figure_of $reset_hold]] \
    [verdict {($functional ? [llength $reset_untimed] == 0 && $reset_gates == [llength $gates] : 1) &&
              $reset_setup >= $slack_limit && $reset_hold >= $slack_limit}]

if {[llength $bank_latencies] > 0} {
    set low  [tcl::mathfunc::min {*}$bank_latencies]
    set high [tcl::mathfunc::max {*}$bank_latencies]
    item "gated banks $mode $corner" \
        [format "%d register clock pins, latency %.3f to %.3f ns, spread %.3f ns" \
             [llength $bank_latencies] $low $high [expr {$high - $low}]] INFO
}

# Worst paths into the gates, kept beside the report
if {[info exists ::env(PATH_REPORT)]} {
    set paths [open $::env(PATH_REPORT) w]
    set pins [get_pins [lmap cell $gates {format %s/GATE $cell}]]
    foreach delay {max min} {
        with_output_to_variable text [list report_checks -to $pins -path_delay $delay \
                                          -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 3]
        puts $paths $text
    }
    close $paths
}

finish
