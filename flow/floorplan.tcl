# ===========================================================================
# floorplan.tcl : floorplan stage of one level
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $::env(SDC_FILE)
keep_listed_cells $build/kept_cells.txt

source flow/$design/floorplan.tcl

write_db $build/floorplan.odb
