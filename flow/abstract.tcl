# ===========================================================================
# abstract.tcl : routed link_pair views for the top
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)

# One corner a session. With several corners loaded, a fast view takes the
# slow clock-to-output and hides hold misses at the top.
set ::clock_tree_built 1
read_libraries $corner
read_db $build/final.odb
write_extracted_wires $build/final_$corner.spef $corner
read_spef $build/final_$corner.spef
read_constraints $::env(VIEW_SDC)
read_spef $build/final_$corner.spef

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
