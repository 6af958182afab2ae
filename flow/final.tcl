# ===========================================================================
# final.tcl : fill cells and the final files of one level
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_stage eco

# Plain fill only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# A cell and a net of one name stop the netlist readers of sign-off. The
# reset trees name each buffer after the net that it drives, so such a net
# takes a suffix here, where no later stage can move anything for it.
puts "nets renamed apart from cells: [rename_nets_apart_from_cells]"

write_db        $build/final.odb
write_plain_def $build/final.def
write_verilog   $build/final.v
write_cell_count $build/final_count.rpt
write_reset_paths $build/reset_trees.rpt $build/reset_paths.txt $build/reset_paths.rpt

# Ports that the stages after repair left without a buffer
set report [open $build/port_buffers.rpt w]
foreach bterm [unbuffered_ports] {
    puts $report [$bterm getName]
}
close $report
