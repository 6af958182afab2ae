# ===========================================================================
# gating_check.tcl : clock gating checks at the rate mux gates
# ===========================================================================

set build  $::env(BUILD_ROOT)
set corner $::env(CORNER)
set sdc    [expr {[info exists ::env(GATING_SDC)] ? $::env(GATING_SDC) : "constraints/daq_top/gating.sdc"}]
set report [open $::env(CHECK_REPORT) w]
set failures 0

set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

source flow/daq_top/setup.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

proc item {name figure status} {
    global report failures
    puts $report [format "%-44s %-58s %s" $name $figure $status]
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

# The routed top with the partition's views, its extracted wires read again
# after the constraints so that the set loads are timed on them
proc read_design {} {
    global build corner sdc
    set spef [need_file $build/daq_top/final_timing_$corner.spef]
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
        read_lef [need_file $lef]
    }
    foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
        read_liberty [need_file $lib]
    }
    read_db [need_file $build/daq_top/final.odb]
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc [need_file $sdc]
    read_spef $spef
}

if {[catch read_design message]} {
    item "design $corner" "not evaluated: [lindex [split $message \n] 0]" FAIL
    finish
}

# Gating checks on, whatever the default
set ::sta_gated_clock_checks_enabled 1

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

# Each gate pin that carries no clock is an enable. Enables driven by a
# tie cell are constant, and a gate whose inputs are both clocks has none.
set gates [get_cells $mux_gates]
set enable_pins {}
set tied_pins   {}
set clock_only  {}
set gate_clocks {}
foreach gate $gates {
    set enables {}
    set clocks  {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $pin_clocks] > 0} {
            lappend clocks $pin_clocks
            continue
        }
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            lappend tied_pins $pin [get_full_name $drivers]
        } else {
            lappend enables $pin
        }
    }
    lappend enable_pins {*}$enables
    set clocks [lsort -unique [concat {*}$clocks]]
    dict set gate_clocks [get_full_name $gate] $clocks
    if {[llength $enables] == 0 && [llength $clocks] == 2} {
        lappend clock_only [get_full_name $gate] [join $clocks ", "]
    }
}

# Worst path end of each side, and of each pair of launch and check
# clocks, at every pin with a gating check anywhere in the design
set worst {}
set check_count 0
set path_pins {}
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_group [list "gated clock"] -path_delay $delay \
                  -group_path_count 10000 -endpoint_path_count 10]
    foreach end $ends {
        if {![$end is_gated_clock]} {
            continue
        }
        incr check_count
        foreach path [list [$end path] [$end target_clk_path]] {
            foreach pin [$path pins] {
                dict set path_pins [get_full_name $pin] 1
            }
        }
        set key [list [get_full_name [get_property $end endpoint]] $side \
                     [get_name [$end startpoint_clock]] [get_name [$end endpoint_clock]]]
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
}

# Drivers on the launch and check paths of those ends without extracted
# wires
run_item "wires $corner" {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text \n] {
        set name [string map {\\ ""} [string trim $line]]
        if {[dict exists $path_pins $name]} {
            lappend missing $name
        }
    }
    item "wires $corner" [format "%d nets without parasitics on %d path pins %s" \
                              [llength $missing] [dict size $path_pins] [lindex $missing 0]] \
        [verdict {[llength $missing] == 0 && [dict size $path_pins] > 0}]
}

# ---------------------------------------------------------------------------
# Inferred checks
# ---------------------------------------------------------------------------

# Every enable pin must carry a setup and a hold check. A count of zero is
# a failure, never a pass.
set expected [lsort [lmap pin $enable_pins {get_full_name $pin}]]
set checked {}
dict for {key slack} $worst {
    lappend checked [lrange $key 0 1]
}
set checked [lsort -unique $checked]
set missing {}
foreach pin $expected {
    foreach side {setup hold} {
        if {[list $pin $side] ni $checked} {
            lappend missing "$pin $side"
        }
    }
}
item "inferred gating checks $corner" \
    [format "%d checks, %d path ends, %d enable pins" [llength $checked] $check_count [llength $expected]] \
    [verdict {[llength $checked] > 0 && [llength $expected] > 0 && [llength $missing] == 0}]
foreach entry $missing {
    item "[lindex $entry 0] [lindex $entry 1] $corner" "no gating check inferred" FAIL
}

# ---------------------------------------------------------------------------
# Gating slack
# ---------------------------------------------------------------------------

# A check whose launch clock is not the clock of its own gate fails too
foreach pin $expected {
    set own_clocks [dict get $gate_clocks [file dirname $pin]]
    foreach side {setup hold} {
        dict for {key slack} $worst {
            lassign $key end_pin end_side launch capture
            if {$end_pin ne $pin || $end_side ne $side} {
                continue
            }
            item "$pin $side $corner" \
                [format "%s to %s, slack %.3f ns (limit %g)" $launch $capture $slack $slack_limit] \
                [verdict {$slack >= $slack_limit && $launch eq $capture && $capture in $own_clocks}]
        }
    }
}

# Worst paths of every gating check, kept beside the report
if {[info exists ::env(PATH_REPORT)]} {
    set paths [open $::env(PATH_REPORT) w]
    foreach delay {max min} {
        with_output_to_variable text [list report_checks -path_group [list "gated clock"] -path_delay $delay \
                                          -group_path_count 100 -format full_clock_expanded -digits 3]
        puts $paths $text
    }
    close $paths
}

# Checks on gates outside the muxes, judged by their worst slack
set elsewhere {}
set elsewhere_slack inf
dict for {key slack} $worst {
    if {[lindex $key 0] ni $expected} {
        lappend elsewhere [lindex $key 0]
        set elsewhere_slack [expr {min($elsewhere_slack, $slack)}]
    }
}
set elsewhere [lsort -unique $elsewhere]
item "gating checks elsewhere $corner" \
    [expr {[llength $elsewhere] ? [format "%d pins, worst slack %.3f ns" [llength $elsewhere] $elsewhere_slack] : "none"}] \
    [verdict {$elsewhere_slack >= $slack_limit}]

# ---------------------------------------------------------------------------
# Gates without an enable signal
# ---------------------------------------------------------------------------

foreach {pin driver} $tied_pins {
    set pin_name [get_full_name $pin]
    item "$pin_name $corner" "tied by $driver, constant, no check applies" \
        [verdict {[lsearch -index 0 $checked $pin_name] < 0}]
}
foreach {gate clocks} $clock_only {
    item "$gate $corner" "inputs are gated $clocks, no check applies" \
        [verdict {[lsearch -glob $checked "$gate/*"] < 0}]
}

# ---------------------------------------------------------------------------
# Enable crossings
# ---------------------------------------------------------------------------

# Paths from each enable register other than its gating check. A path into
# another clock must be timed by its maximum delay bound, never by a setup
# or hold check between the two clocks.
set registers [get_cells -quiet {u_word_mux.enable_*_reg u_core_mux.enable_*_reg}]
if {[llength $registers] != 4} {
    item "enable registers $corner" "[llength $registers] found, 4 expected" FAIL
}

foreach register $registers {
    set name [get_full_name $register]
    run_item "$name paths $corner" {
        set targets {}
        foreach delay {max min} {
            set ends [find_timing_paths -from [get_pins $name/CLK] -path_delay $delay \
                          -group_path_count 1000 -endpoint_path_count 10]
            foreach end $ends {
                if {[$end is_gated_clock]} {
                    continue
                }
                set target [file dirname [get_full_name [get_property $end endpoint]]]
                dict lappend targets $target [list [$end is_path_delay] [get_property $end slack] \
                                                 [get_name [$end startpoint_clock]] [get_name [$end endpoint_clock]]]
            }
        }
        if {[dict size $targets] == 0} {
            item "$name paths $corner" "no path other than the gating check" FAIL
        }
        dict for {target ends} $targets {
            set bounded   0
            set unbounded 0
            set slack inf
            set clocks {}
            foreach entry $ends {
                lassign $entry is_bound end_slack launch capture
                if {$is_bound} {
                    incr bounded
                } elseif {$launch ne $capture} {
                    incr unbounded
                }
                set slack [expr {min($slack, $end_slack)}]
                lappend clocks $capture
            }
            set clocks [join [lsort -unique $clocks] ", "]
            if {$unbounded > 0} {
                set how "$unbounded ends timed across clocks"
            } elseif {$bounded == [llength $ends]} {
                set how "bounded"
            } else {
                set how "synchronous"
            }
            item "$name to [lindex [split $target .] end-1] $corner" \
                [format "%s, slack %.3f ns, to %s" $how $slack $clocks] \
                [verdict {$unbounded == 0 && $slack >= $slack_limit}]
        }
    }
}

finish
