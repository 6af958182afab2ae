# ===========================================================================
# rc_correlation.tcl : endpoint slacks under several extractions
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc    $::env(MODE_SDC)
set mode   [file rootname [file tail $sdc]]

source flow/$design/setup.tcl

# Capacitance scaled through the unit line, as sign-off derives its corners
proc scale_spef_capacitance {file scale} {
    set input  [open $file]
    set output [open $file.part w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
        }
        puts $output $line
    }
    close $input
    close $output
    file rename -force $file.part $file
}

set ::clock_tree_built 1
read_libraries $corner
read_db $::env(LAYOUT)

# Via resistances of the kit's LEF, capacitance unscaled for the repair's
# view and scaled by corner for timing
if {![file exists $::env(PROPOSED_SPEF)]} {
    foreach {layer ohms} $::env(CUT_RESISTANCES) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(UNSCALED_SPEF)
    file copy -force $::env(UNSCALED_SPEF) $::env(PROPOSED_SPEF)
    scale_spef_capacitance $::env(PROPOSED_SPEF) $::env(CAP_SCALE)
}

# Slacks per endpoint
set out [open $::env(OUT) w]
puts $out [join {extraction mode corner check clock endpoint slack} \t]
set first 1
foreach {name spef} [list flow $::env(FLOW_SPEF) unscaled $::env(UNSCALED_SPEF) \
                           proposed $::env(PROPOSED_SPEF) signoff $::env(SIGNOFF_SPEF)] {
    read_spef $spef
    if {$first} {
        read_constraints $sdc
        read_spef $spef
        set first 0
    }
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
            puts $out [join [list $name $mode $corner $check $clock \
                                 [get_full_name [get_property $path endpoint]] \
                                 [format %.4f [get_property $path slack]]] \t]
        }
    }
}
close $out
