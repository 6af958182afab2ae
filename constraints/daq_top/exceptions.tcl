# ===========================================================================
# exceptions.tcl : daq_top asynchronous inputs and ring crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# The rate select and raw resets enter two-stage synchronizers, in the rate
# muxes and in every domain. Each gets a zero delay on the first clock that
# samples it, only so that its paths are timed. The delay is given on the
# clock alone, because the mean arrival would start the path a tree latency
# late, and the bound below ignores clock latency and would not take that
# back.
set_input_delay -clock $word_clock 0.0 [get_ports {rate_half rst_word_n}]
set_input_delay -clock $core_clock 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_80      0.0 [get_ports rst_tx_n]
set_input_delay -clock ring_clk    0.0 [get_ports rst_ring_n]

set asynchronous_inputs [get_ports {rate_half rst_word_n rst_core_n rst_tx_n rst_ring_n}]

# Asynchronous inputs are bounded to the shortest PLL period, with no hold
# check. The rate muxes sample them on clk_160 in either mode.
set_max_delay -ignore_clock_latency -from $asynchronous_inputs $period_160
set_false_path -hold -from $asynchronous_inputs

# ---------------------------------------------------------------------------
# Ring crossings
# ---------------------------------------------------------------------------

# The ring clock is asynchronous to the PLL clocks. The busy level, counter
# clear and status snapshots cross through toggle synchronizers, with their
# data held while the toggle travels. Each crossing is bounded to the PLL
# period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_120]  $period_120
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_80]   $period_80
set_max_delay -ignore_clock_latency -from [get_clocks clk_120]  -to [get_clocks ring_clk] $period_120
set_max_delay -ignore_clock_latency -from [get_clocks clk_80]   -to [get_clocks ring_clk] $period_80

# A synchronizer takes its input at any time, so hold is not checked
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {clk_120 clk_80}]
set_false_path -hold -from [get_clocks {clk_120 clk_80}] -to [get_clocks ring_clk]
