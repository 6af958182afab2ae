# ===========================================================================
# ports.tcl : daq_top port budgets in the functional modes
# ===========================================================================

# Budgets count from the mean clock arrival at the registers, so this file
# must follow the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Word clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival $word_clock]

# PHY receive data, valid 45% of the period after the edge and held 0.8 ns
set_input_delay  {*}$outside -max [expr {0.45 * $word_period}] [get_ports phy_rx_data]
set_input_delay  {*}$outside -min 0.8                          [get_ports phy_rx_data]

set_output_delay {*}$outside -max [expr {0.60 * $word_period}] [get_ports phy_bitslip]
set_output_delay {*}$outside -min 0.0                          [get_ports phy_bitslip]

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival $core_clock]

set readout_outputs [get_ports {ro_data ro_valid ro_last ro_rate_half}]

set_input_delay  {*}$outside -max [expr {0.50 * $core_period}] [get_ports ro_ready]
set_input_delay  {*}$outside -min 0.0                          [get_ports ro_ready]
set_output_delay {*}$outside -max [expr {0.50 * $core_period}] $readout_outputs
set_output_delay {*}$outside -min 0.0                          $readout_outputs

# ---------------------------------------------------------------------------
# Transmit clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_80]

set_output_delay {*}$outside -max [expr {0.60 * $period_80}] [get_ports phy_tx_data]
set_output_delay {*}$outside -min 0.0                        [get_ports phy_tx_data]

set_input_delay  {*}$outside -max [expr {0.55 * $period_80}] [get_ports {fc_data fc_strobe}]
set_input_delay  {*}$outside -min 0.0                        [get_ports {fc_data fc_strobe}]
set_output_delay {*}$outside -max [expr {0.55 * $period_80}] [get_ports fc_busy]
set_output_delay {*}$outside -min 0.0                        [get_ports fc_busy]

# Every chain starts and ends on a transmit-tree register, so in the
# functional modes the scan ports are timed on clk_80, as the partition
# times its own on clk_tx
set_input_delay  {*}$outside -max [expr {0.50 * $period_80}] [get_ports scan_in]
set_input_delay  {*}$outside -min 0.0                        [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.50 * $period_80}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0                        [get_ports scan_out]

# ---------------------------------------------------------------------------
# Ring clock
# ---------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside -max 20.0 [get_ports {ring_in_data ring_in_valid}]
set_input_delay  {*}$outside -min 0.0  [get_ports {ring_in_data ring_in_valid}]
set_output_delay {*}$outside -max 30.0 [get_ports {ring_out_data ring_out_valid}]
set_output_delay {*}$outside -min 0.0  [get_ports {ring_out_data ring_out_valid}]
