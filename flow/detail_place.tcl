# ===========================================================================
# detail_place.tcl : design repair and detailed placement
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

read_stage global_place
set_routing_layers -signal $signal_layers

# Each domain's reset gets its designed tree before repair sees the net
build_reset_trees $reset_fanout {*}$reset_cells $build/reset_trees.rpt

# A buffer at every port that switches where the level asks for them, then
# slew, load and fan-out, scan_en's buffer tree among them, then setup
if {$port_buffers} {
    buffer_ports
}
puts "reset input repeaters: [build_reset_input_paths $reset_input_spacing $reset_input_cell]"
estimate_parasitics -placement
repair_design
repair_timing -setup
if {$port_buffers} {
    puts "port buffers added after repair: [mend_port_buffers $port_buffer_cell]"
}

# The top's PHY ports keep one plain buffer in the strip by the north edge,
# and nothing else between it and the partition, as the partition's budgets
# allow for (flow/eco.tcl)
if {[info exists kept_port_buffers]} {
    puts "port buffers kept out of repair: [keep_port_buffers $kept_port_buffers]"
}

# Spare groups go in after repair, which then never sizes or buffers them,
# and ahead of the fences' adoption, which takes in those of the channels
set spares [insert_spares $spare_pitch $spare_kinds $spare_tie_fanout]
puts "spare groups: [llength $spares], cells: [llength [concat {*}$spares]]"

set adopted [adopt_cells_in_fences]
puts "cells adopted by fences: $adopted"

detailed_placement
improve_placement

# Groups for logic that the grid left too far, placed on the legal rows
set gaps [fill_spare_gaps $spare_gap_kinds $spare_tie_fanout [expr {0.9 * $spare_distance_limit}]]
if {[llength $gaps] > 0} {
    puts "spare groups for gaps: [llength $gaps]"
    puts "cells adopted by fences: [adopt_cells_in_fences]"
    detailed_placement
}
check_placement

# Every supply shape must reach the grid, the partitions' pins at the top too
check_power_grid -net VDD
check_power_grid -net VSS

write_spare_report $build/spares.rpt $spare_area_limit $spare_distance_limit

write_db  $build/placed.odb
write_plain_def $build/placed.def
write_cell_count $build/placed_count.rpt
