# ===========================================================================
# view.sdc : link_pair constraints for its timing views
# ===========================================================================

# Full rate with scan_en free, and without drivers and loads. The top's own
# cells and wires drive the partition's pins, so the views must not count
# them.
set mode full
set here [file dirname [info script]]

# The top times the spreads of its own trees at the pins, so the views
# leave them out
set spread_sides {}
source [file join $here clocks.tcl]

# The reset bypass is held off. Left free, it gives every reset pin of the
# views the setup of its test-mode path, which the top would then time in
# its functional modes. The partition's own shift mode times the bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join $here ports.tcl]
source [file join $here exceptions.tcl]
