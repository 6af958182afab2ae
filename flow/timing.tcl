# ===========================================================================
# timing.tcl : placed timing at the slow corner in mode full
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set build $::env(BUILD_DIR)

read_libraries
read_db $build/placed.odb
read_constraints $::env(REPORT_SDC)
estimate_parasitics -placement

write_timing_summary $build/timing.rpt 10
