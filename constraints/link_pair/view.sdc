# ===========================================================================
# view.sdc : link_pair constraints for its timing views
# ===========================================================================

# Full rate with test_mode and scan_en free, and without drivers and loads.
# The top's own cells and wires drive the partition's pins, so the views
# must not count them.
set mode full
set here [file dirname [info script]]

source [file join $here clocks.tcl]
source [file join $here ports.tcl]
source [file join $here exceptions.tcl]
