# ===========================================================================
# global_place.tcl : timing-driven global placement
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

read_stage floorplan
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

write_db $build/global_place.odb
