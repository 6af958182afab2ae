# ===========================================================================
# clock.tcl : link_pair clock tree stage
# ===========================================================================

# This file will hold the partition's clock tree settings, which follow
# placement: leaf clusters of at most 8 sinks for the kit's fan-out limit, a
# skew bound under the 0.6 ns that the partition may spend, a buffer on any
# clock too small for the tree builder to take, and the buffer tree of
# scan_en that the chains will need once they are stitched.
