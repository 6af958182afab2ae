# ===========================================================================
# eco.tcl : daq_top changes to the routed database
# ===========================================================================

# This file will hold the top's engineering changes after routing, among
# them the antenna cells beside the partitions' inputs and beside each gate
# that a partition drives, which the partition's abstract cannot show.
