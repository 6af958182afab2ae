# ===========================================================================
# global_place.tcl : timing-driven global placement and scan stitching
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

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Flops are taken tree by tree and along bands of the placement, and cut
# into chains of equal length. A data pin of a scan flop is timed whatever
# scan_en holds, so each chain starts and ends on a flop of the tree that the
# scan ports are timed against, and the ring tree's flops come last in each
# chain, after a tree whose paths into the ring clock are bounded.
set order [scan_flop_order $clock_trees $scan_tree_order $scan_band $scan_by_gate]
lassign [take_chain_ends $order $scan_port_tree [expr {2 * $scan_chain_count}] \
             "scan_in\[0\]" $first_stages] ends order
set last_flops [lsearch -all -inline -index 1 $order $scan_last_tree]
set main_flops [lsearch -all -inline -not -index 1 $order $scan_last_tree]

set chains {}
set index 0
foreach part [split_evenly $main_flops $scan_chain_count] last [split_evenly $last_flops $scan_chain_count] {
    set chain [concat [lrange $ends $index $index] $part $last [lrange $ends $index+1 $index+1]]
    lappend chains [keep_first_stages_off_tree_ends $chain $first_stages]
    incr index 2
}

# At the top, chain j runs on through chain j of each partition, west to east
set partition_file ""
if {[info exists partition]} {
    set partition_file [file join [file dirname $build] $partition scan_chains.txt]
    set ends [read_chain_ends $partition_file]
    set index 0
    foreach chain $chains {
        lassign [dict get $ends $index] first last
        foreach inst [instances_of $partition] {
            lappend chain [list block $first $last $inst $index $partition_clock_pins]
        }
        lset chains $index $chain
        incr index
    }
}

set stitched [stitch_chains $chains]
puts "scan chains: [llength $stitched], tie cells removed: [remove_unloaded_ties]"
write_scan_chains $build/scan_chains.txt $stitched $partition_file

write_db $build/global_place.odb
