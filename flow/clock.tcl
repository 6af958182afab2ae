# ===========================================================================
# clock.tcl : clock trees, root delay and post-tree repair
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

read_stage placed
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Clock gates by their registers on the legal placement, since legalizing a
# full channel moved registers by up to 400 um from where global placement
# had them
lassign [place_clock_gates $gate_span $gate_max_sinks] gates copies
puts "clock gates placed by their registers: $gates, copies added: $copies"
puts "cells adopted by fences: [adopt_cells_in_fences]"
detailed_placement
check_placement

source flow/$design/clock.tcl

# The tree builder has no latency target, so each tree that comes out
# faster gets buffers at its root. Latency is measured with test_mode held
# where the test clock shares the trees' roots.
foreach {port value} $latency_case {
    set_case_analysis $value [get_ports $port]
}
foreach {root clock} $clock_roots {
    delay_clock_root $root $clock $tree_latency $root_delay_cells $latency_skip
}
foreach {port value} $latency_case {
    unset_case_analysis [get_ports $port]
}

if {$keep_lockup_cells} {
    puts "lockup latches kept out of repair: [keep_lockup_latches]"
}

# ---------------------------------------------------------------------------
# Timing on the trees
# ---------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the trees stand
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

repair_design
repair_timing -setup
if {$port_buffers} {
    puts "port buffers added after repair: [mend_port_buffers $port_buffer_cell]"
}

set adopted [adopt_cells_in_fences]
puts "cells adopted by fences: $adopted"

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Latency report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
foreach {port value} $latency_case {
    set_case_analysis $value [get_ports $port]
}
set groups {}
foreach {name inputs outputs clock} $port_groups {
    lappend groups $name $clock [port_register_pins $inputs $outputs]
}
write_latency_report $build/clock_latency.rpt $latency_trees $latency_skip $groups $block_clock_pins

write_db $build/clock.odb
