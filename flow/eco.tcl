# ===========================================================================
# eco.tcl : scripted changes to the routed database
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/$::env(ECO_FROM).odb
read_constraints $::env(ECO_SDC)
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

# The routed repair's new cells join no fence, and an exclusive fence kept
# them out, so buffers on the SRAM pins in a link channel stood 300 um away
# at the channel's mouth
puts "fences opened to other cells: [open_fences]"

# The top's PHY ports each keep one plain buffer in the strip by the north
# edge, and nothing else between it and the partition, as the partition's
# budgets allow for. They are kept from detailed placement on. Hold repair
# under the shift constraints had turned 313 port buffers into delay cells,
# or put a delay cell ahead of them where hold was already met, and one of
# them cost a bitslip output 0.76 ns at full rate. At global route, two
# delay cells had stood after a transmit output's buffer.
if {[info exists kept_port_buffers]} {
    puts "port buffers kept out of repair: [keep_port_buffers $kept_port_buffers]"
}

switch $::env(ECO_STEP) {
    prepare  { source flow/$design/eco_prepare.tcl }
    transfer { source flow/$design/eco_transfer.tcl }
    default  { source flow/$design/eco.tcl }
}

write_route_report $build/$::env(ECO_TO).rpt $build/eco_drc.rpt
write_db $build/$::env(ECO_TO).odb
