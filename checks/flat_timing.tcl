# ===========================================================================
# flat_timing.tcl : slack of the flat block in every mode
# ===========================================================================

source checks/flat_design.tcl

set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set paths [open $::env(PATH_REPORT) w]

foreach mode {full half shift} {
    if {[catch {link_mode $mode} message]} {
        foreach side {setup hold} {
            item "$side $mode $corner" "not evaluated: [lindex [split $message \n] 0]" FAIL
        }
        continue
    }

    run_item "wires $mode $corner" {
        set missing [unannotated_drivers]
        item "wires $mode $corner" [format "%d loaded drivers without parasitics %s" [llength $missing] \
                                        [join [lrange $missing 0 1] " "]] \
            [verdict {[llength $missing] == 0}]
    }

    foreach {side delay} {setup max hold min} {
        run_item "$side $mode $corner" {
            set wns [worst_slack -$delay]
            set tns [total_negative_slack -$delay]
            item "$side $mode $corner" [format "WNS %8.3f ns  TNS %10.3f ns  (limit %g)" $wns $tns $slack_limit] \
                [verdict {$wns >= $slack_limit}]
        }
    }

    # Worst paths of each group, kept beside the report
    puts $paths "=== $mode $corner"
    foreach delay {max min} {
        with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 3 \
                                          -format full_clock_expanded -digits 3]
        puts $paths $text
    }
}

close $paths
finish
