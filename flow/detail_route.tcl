# ===========================================================================
# detail_route.tcl : detailed route of one level
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_stage global_route
set_routing_layers -signal $signal_layers

detailed_route -output_drc $build/route_drc.rpt

write_route_report $build/route.rpt $build/route_drc.rpt
write_db $build/route.odb
