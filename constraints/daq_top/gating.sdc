# ===========================================================================
# gating.sdc : daq_top with both inputs of every rate mux live
# ===========================================================================

# Clocks and port budgets as at full rate. The mux enables and rate_half
# get no case analysis, so both input clocks of each mux reach its gates
# and the timer infers the clock gating checks there.
set mode full
set here [file dirname [info script]]

source [file join $here clocks.tcl]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Both functional modes hold test_mode low, and the enables switch only
# then, because test_mode holds them cleared in shift. Scan flops capture
# functional data, as in both modes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here environment.tcl]
source [file join $here ports.tcl]
source [file join $here exceptions.tcl]

# ---------------------------------------------------------------------------
# Enable crossings
# ---------------------------------------------------------------------------

# Each enable also reaches the request synchronizer of the other mux input,
# and the core mux enables reach those of the rate control. These paths
# enter two-stage synchronizers on another clock, so they are bounded to
# the shortest PLL period with no hold check, as the asynchronous inputs
# are. The gating checks of the same registers are left as they are.
set enable_registers     [get_cells {u_word_mux.enable_*_reg u_core_mux.enable_*_reg}]
set enable_synchronizers [get_cells {u_word_mux.u_sync_*.meta* u_core_mux.u_sync_*.meta* u_rate_control.u_sync_*.meta*}]

set_max_delay -ignore_clock_latency -from $enable_registers -to $enable_synchronizers $period_160
set_false_path -hold -from $enable_registers -to $enable_synchronizers
