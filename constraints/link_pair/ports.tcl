# ===========================================================================
# ports.tcl : link_pair port budgets in the functional modes
# ===========================================================================

# Budgets count from the mean clock arrival at the registers, so this file
# must follow the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

# PHY outputs hold 0.25 ns past the edge. At the fast corner the top's mean
# arrival in half rate and scan shift, which its own long trees set, runs up
# to 0.2 ns behind these registers, and the top has no rows by the PHY pins
# for a hold delay of its own.
set phy_hold -0.25

# ---------------------------------------------------------------------------
# Word clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_word]

# PHY receive data: the top's 45% of the period plus 5% for its route to
# the north edge
set_input_delay  {*}$outside -max [expr {0.50 * $word_period}] [get_ports phy_rx_data]
set_input_delay  {*}$outside -min 0.8                          [get_ports phy_rx_data]

set_output_delay {*}$outside -max [expr {0.65 * $word_period}] [get_ports phy_bitslip]
set_output_delay {*}$outside -min $phy_hold                    [get_ports phy_bitslip]

# BX markers and fast commands come from top registers, whose launch and
# route take 60% of the period
set_input_delay  {*}$outside -max [expr {0.40 * $word_period}] [get_ports bx_word]
set_input_delay  {*}$outside -min 0.0                          [get_ports bx_word]

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max [expr {0.40 * $core_period}] [get_ports {bx_core bx_count}]
set_input_delay  {*}$outside -min 0.0                          [get_ports {bx_core bx_count}]

# Latency buffer read, captured by the top in its south band
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports rd_data]
set_output_delay {*}$outside -min 0.0                          [get_ports rd_data]

# ---------------------------------------------------------------------------
# Transmit clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_tx]

set_input_delay  {*}$outside -max [expr {0.40 * $tx_period}] [get_ports {fc_data fc_strobe}]
set_input_delay  {*}$outside -min 0.0                        [get_ports {fc_data fc_strobe}]

set_output_delay {*}$outside -max [expr {0.65 * $tx_period}] [get_ports phy_tx_data]
set_output_delay {*}$outside -min $phy_hold                  [get_ports phy_tx_data]

# Scan ports carry no data in the functional modes. They are held to half
# the transmit period, the slowest synchronous clock.
set_input_delay  {*}$outside -max [expr {0.50 * $tx_period}] [get_ports scan_in]
set_input_delay  {*}$outside -min 0.0                        [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.50 * $tx_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0                        [get_ports scan_out]

# ---------------------------------------------------------------------------
# Ring clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_ring]

set_input_delay  {*}$outside -max 20.0 [get_ports {ring_in_data ring_in_valid}]
set_input_delay  {*}$outside -min 0.0  [get_ports {ring_in_data ring_in_valid}]

set_output_delay {*}$outside -max 30.0 [get_ports {ring_out_data ring_out_valid}]
set_output_delay {*}$outside -min 0.0  [get_ports {ring_out_data ring_out_valid}]
