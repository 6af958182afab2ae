# ===========================================================================
# exceptions.tcl : link_pair asynchronous inputs and ring crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# The rate select and raw resets enter two-stage synchronizers in their
# domains. Each gets a zero delay on the first clock that samples it, only so
# that its paths are timed. The delay is given on the clock alone, because
# the mean arrival would start the path a tree latency late, and the bound
# below ignores clock latency and would not take that back.
set_input_delay -clock clk_word 0.0 [get_ports {rate_half rst_word_n}]
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_tx   0.0 [get_ports rst_tx_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]

set asynchronous_inputs [get_ports {rate_half rst_word_n rst_core_n rst_tx_n rst_ring_n}]

# Asynchronous inputs are bounded to 40% of the full-rate word period in
# either mode, with no hold check. The top's route to the pin takes the
# rest of the one period that the top allows. Flat timing checks the sum,
# since the timing views cannot carry a bound that ignores clock latency.
set_max_delay -ignore_clock_latency -from $asynchronous_inputs [expr {0.40 * $bx_ns / 4}]
set_false_path -hold -from $asynchronous_inputs

# ---------------------------------------------------------------------------
# Ring crossings
# ---------------------------------------------------------------------------

# The ring clock is asynchronous to the others. Configuration loads, counter
# clears and status snapshots cross through toggle synchronizers, with their
# data held while the toggle travels. Each crossing is bounded to the period
# of the faster clock, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_word] $word_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_tx]   $tx_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_word] -to [get_clocks clk_ring] $word_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period

# A synchronizer takes its input at any time, so hold is not checked
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_word clk_core clk_tx}]
set_false_path -hold -from [get_clocks {clk_word clk_core}] -to [get_clocks clk_ring]
