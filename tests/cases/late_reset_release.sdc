# ===========================================================================
# late_reset_release.sdc : reset synchronizers clocked late
# ===========================================================================

source [file join [file dirname [info script]] .. .. constraints link_pair full.sdc]

# The synchronizers' output registers take their clock 8 ns after the
# clock ports, more than a word period
set_clock_latency 8.0 [get_pins -of_objects [get_cells -filter "is_sequential" {u_reset_*.sync*}] -filter "is_register_clock"]
