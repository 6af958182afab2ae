# ===========================================================================
# half.sdc : link_pair at half rate
# ===========================================================================

set mode half
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Resets pass through their synchronizers, not the test bypass
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture functional data
set_case_analysis 0 [get_ports scan_en]

source [file join $here environment.tcl]
source [file join $here ports.tcl]
source [file join $here exceptions.tcl]
