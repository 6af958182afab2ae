# ===========================================================================
# clock.tcl : daq_top clock tree stage
# ===========================================================================

# This file will hold the top's clock tree settings: the 3.5 ns insertion
# target against the partitions' own latency from their timing views, the
# glitch-free muxes' control registers clocked from the mux inputs and kept
# out of the balancing, and the generated clocks that are created only once
# the tree stands.
