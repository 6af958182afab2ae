# link_pair: the two-link partition, instantiated four times in daq_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                        # ceiling: twice the estimate of 17,000

[limits]
ir_drop_pct = 1.5                    # half of the 3% rail budget; daq_top holds the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Full rate: word 160.32 MHz, core 120.24 MHz, transmit 80.16 MHz
[[timing.clock]]
name = ["clk_word"]
modes = ["full"]
period_ns = 6.237525
uncertainty_ns = [0.05, 0.187125]

[[timing.clock]]
name = ["clk_core"]
modes = ["full"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.249501]

# Half rate: word and core both 80.16 MHz
[[timing.clock]]
name = ["clk_word", "clk_core"]
modes = ["half"]
period_ns = 12.47505
uncertainty_ns = [0.05, 0.374251]

[[timing.clock]]
name = ["clk_tx"]
modes = ["full", "half"]
period_ns = 12.47505
uncertainty_ns = [0.05, 0.374251]

[[timing.clock]]
name = ["clk_ring"]
modes = ["full", "half"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift: one test clock on all four clock ports
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline frozen with the RTL: 1,352.16 x 979.02 um, from the 52% starting utilization of the partitions
[[goal]]
figure = "die_area_um2"
max = 1323800
