# ===========================================================================
# flat_crossings.tcl : partition crossings seen only in flat timing
# ===========================================================================

# Ring to word clock
# Inside each partition the ring registers hand settings and status to the
# word domain through synchronizers. The top has no such crossing of its own,
# so these bounds are added only when the partitions are timed flat.
set flat_period_160 [expr {1000.0 / 40.08 / 4}]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_160] $flat_period_160
set_max_delay -ignore_clock_latency -from [get_clocks clk_160]  -to [get_clocks ring_clk] $flat_period_160
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_160]
set_false_path -hold -from [get_clocks clk_160]  -to [get_clocks ring_clk]
