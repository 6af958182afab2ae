# daq_top: the eight-link receiver, around four link_pair partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                        # ceiling for the top's own cells: twice the estimate of 11,000

[limits]
ir_drop_pct = 1.5                    # half of the 3% rail budget; link_pair holds the other half

[routing]
top_layer = "TopMetal1"              # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Port clocks: one frequency in every mode; the rate muxes only select among them.
# Periods are BX/4, BX/3 and BX/2 of the 40.08 MHz bunch clock.
[[timing.clock]]
name = ["clk_160"]
modes = ["full", "half", "shift"]
period_ns = 6.237525
uncertainty_ns = [0.05, 0.187125]

[[timing.clock]]
name = ["clk_120"]
modes = ["full", "half", "shift"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.249501]

[[timing.clock]]
name = ["clk_80"]
modes = ["full", "half", "shift"]
period_ns = 12.47505
uncertainty_ns = [0.05, 0.374251]

[[timing.clock]]
name = ["ring_clk"]
modes = ["full", "half", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["test_clk"]
modes = ["full", "half", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PHY receive data: valid 45% of the word period after the edge, held 0.8 ns
[[timing.port]]
name = ["phy_rx_data"]
modes = ["full"]
input_ns = [0.8, 2.806886]

[[timing.port]]
name = ["phy_rx_data"]
modes = ["half"]
input_ns = [0.8, 5.613772]

# PHY bitslip (word clock) and transmit data (80.16 MHz): valid 40% of the period after the edge
[[timing.port]]
name = ["phy_bitslip", "phy_tx_data"]
modes = ["full", "half"]
output_pct = [0.0, 60.0]

# Readout stream, core clock: 50% of the period each way
[[timing.port]]
name = ["ro_*"]
modes = ["full", "half"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Fast commands, 80.16 MHz: 55% of the period outside the block, each way
[[timing.port]]
name = ["fc_*"]
modes = ["full", "half"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# Register ring, 20 MHz: inputs valid 20 ns after the edge, outputs valid 20 ns after the edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["full", "half"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 30.0]

# Scan ports in the functional modes, where a chain's last register still drives scan_out
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["full", "half"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift, 25 MHz: every port against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads at the chip-level neighbours
[[timing.port]]
name = ["clk_160", "clk_120", "clk_80", "ring_clk", "test_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: core cycles per event, sustained, from the workload run's FIGURE event_cycles line
[[goal]]
figure = "bench_event_cycles"
max = 18

# Outline frozen with the RTL: 5,559.84 x 1,345.68 um, from the 52% starting utilization of the partitions
[[goal]]
figure = "die_area_um2"
max = 7481800
