# ===========================================================================
# transfer_endpoints.tcl : flat slack of the partitions' tight hold endpoints
# ===========================================================================

source checks/flat_design.tcl

set hold_limit  $::env(HOLD_LIMIT)
set hold_mode   $::env(HOLD_MODE)
set setup_mode  $::env(SETUP_MODE)
set endpoints   $::env(ENDPOINT_LIST)

# Endpoints inside a partition
proc partition_pin {path} {
    set pin [get_full_name [get_property $path endpoint]]
    expr {[string match u_pair* $pin] ? $pin : ""}
}

# Hold at this corner: every partition endpoint under the limit, worst path
# each, written as pin and slack
if {$::env(STEP) eq "hold"} {
    if {[catch {link_mode $hold_mode} message]} {
        item "hold $hold_mode $corner" "not evaluated: [lindex [split $message \n] 0]" FAIL
        finish
    }
    set out [open $endpoints w]
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set pin [partition_pin $path]
        if {$pin ne ""} {
            puts $out [format "%s %.4f %s" $pin [get_property $path slack] \
                           [get_full_name [get_property $path startpoint]]]
            incr count
        }
    }
    close $out
    item "hold endpoints $hold_mode $corner" "$count under $hold_limit ns" PASS
    finish
}

# Setup at this corner for the same endpoints
if {[catch {link_mode $setup_mode} message]} {
    item "setup $setup_mode $corner" "not evaluated: [lindex [split $message \n] 0]" FAIL
    finish
}
set in   [open $endpoints r]
set rows [split [string trim [read $in]] \n]
close $in
set out [open $::env(SETUP_LIST) w]
foreach row $rows {
    if {[string trim $row] eq ""} {
        continue
    }
    set pin  [lindex $row 0]
    set path [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1]
    set slack [expr {[llength $path] ? [format %.4f [get_property [lindex $path 0] slack]] : "unconstrained"}]
    puts $out "$pin $slack"
}
close $out
item "setup endpoints $setup_mode $corner" "[llength $rows] endpoints" PASS
finish
