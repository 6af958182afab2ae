# ===========================================================================
# clock.tcl : link_pair clock trees
# ===========================================================================

# Leaves of at most 8 sinks for the kit's fan-out limit, and a skew bound,
# without which the tree builder spends skew on timing
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew
