# ===========================================================================
# abstract.tcl : placed link_pair views for the top
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)

# Each corner's views are written in a session of their own. With several
# corners loaded, a fast view takes the slow clock-to-output and hides hold
# misses at the top.
read_libraries
read_db $build/placed.odb
read_constraints $::env(VIEW_SDC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$design.lef
write_timing_model -library_name ${design}_slow $build/${design}_slow.lib
