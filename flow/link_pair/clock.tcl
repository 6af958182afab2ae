# ===========================================================================
# clock.tcl : link_pair clock trees
# ===========================================================================

# Leaves of at most 8 sinks for the kit's fan-out limit, a skew bound,
# without which the tree builder spends skew on timing, and the leaves'
# slew aim of the setup
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew \
    -load_ratio $tree_load_ratio

# The SRAMs' clock pins move up the core tree, ahead of the registers that
# read them and of those that drive their inputs
if {$sram_clock_advance > 0} {
    estimate_parasitics -placement
    foreach sram [instances_of $::env(SRAM)] {
        set moved [advance_clock_pin [$sram getName] A_CLK $sram_clock_advance $sram_clock_buffer $cluster_size]
        puts [format "clock of %s: %.3f ns earlier" [$sram getName] $moved]
    }
}
