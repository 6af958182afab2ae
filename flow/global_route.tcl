# ===========================================================================
# global_route.tcl : global route, repair at both corners, antennas
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_stage clock {slow fast}
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
foreach {layer adjustment} [expr {[info exists sram_route_adjustments] ? $sram_route_adjustments : {}}] {
    foreach sram [instances_of $::env(SRAM)] {
        set box [$sram getBBox]
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
        set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {double($value) / $unit}}] -layer $layer -adjustment $adjustment
    }
}

# ---------------------------------------------------------------------------
# Partition pins
# ---------------------------------------------------------------------------

# A partition's abstract carries no antenna figures, so its inputs and the
# top's gates that it drives each get a diode before routing
if {[info exists partition]} {
    set diodes [protect_block_pins [instances_of $partition] $antenna_cell]
    puts "antenna cells at partition pins: $diodes"
    global_connect
    detailed_placement
}

# ---------------------------------------------------------------------------
# Route and repair
# ---------------------------------------------------------------------------

global_route

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
# The top repairs hold only on extracted wires. Its estimates at this stage
# put the registers' clocks up to 0.6 ns later than the extracted trees at the
# fast corner, and the repair padded paths that hold without it.
if {$global_route_hold} {
    repair_timing -setup -hold -hold_margin $hold_margin
} else {
    repair_timing -setup
}
if {$port_buffers} {
    puts "port buffers added after repair: [mend_port_buffers $port_buffer_cell]"
}
set adopted [adopt_cells_in_fences]
puts "cells adopted by fences: $adopted"
detailed_placement
global_route -end_incremental

# A whole route again, which stops the stage if any edge overflows, so that
# detailed routing starts only from a route that fits
global_route -congestion_report_file $build/congestion.rpt
write_congestion_report $build/global_route.rpt $build/congestion.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

estimate_parasitics -global_routing
write_timing_summary $build/global_route_timing.rpt 5

write_db $build/global_route.odb
