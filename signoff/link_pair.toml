# ===========================================================================
# link_pair.toml : sign-off configuration of the link_pair partition
# ===========================================================================

include = "signoff/link_pair.limits.toml"
design  = "designs/link_pair.json"

# Word, core and transmit clocks all rise at every bunch-crossing boundary
related_clocks = [["clk_word", "clk_core", "clk_tx"]]

[files]
synth = "build/link_pair/synth.v"
def   = "build/link_pair/final.def"
gds   = "build/link_pair/final.gds"

# ---------------------------------------------------------------------------
# Power and area of release 1.3
# ---------------------------------------------------------------------------

# A tenth less power than release 1.2 in the same workload run (53.99 mW
# in R23), and no more cell area, spare cells included (380,434.32 um2)
[[goal]]
figure = "power_mw"
max    = 48.6

[[goal]]
figure = "cell_area_um2"
max    = 380434

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/link_pair/full.sdc"]

[[mode]]
name = "half"
sdc  = ["constraints/link_pair/half.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/link_pair/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# PHY receive data: the top's 45% of the word period plus 5% for its short
# route to the north edge, held 0.8 ns
[[timing.port]]
name     = ["phy_rx_data"]
modes    = ["full"]
input_ns = [0.8, 3.118762]

[[timing.port]]
name     = ["phy_rx_data"]
modes    = ["half"]
input_ns = [0.8, 6.237524]

# PHY outputs: the top's 60% plus 5% for its route
[[timing.port]]
name       = ["phy_bitslip", "phy_tx_data"]
modes      = ["full", "half"]
output_pct = [0.0, 65.0]

# BX markers and fast commands: a top register and its route take 60%
[[timing.port]]
name      = ["bx_word", "bx_core", "bx_count", "fc_data", "fc_strobe"]
modes     = ["full", "half"]
input_pct = [0.0, 40.0]

# Latency buffer read: the top's capture register takes the other half
[[timing.port]]
name       = ["rd_data"]
modes      = ["full", "half"]
output_pct = [0.0, 50.0]

# Register ring, one node per hop as at the top
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["full", "half"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 30.0]

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["full", "half"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: every port against the test clock
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads as at the top
[[timing.port]]
name   = ["clk_word", "clk_core", "clk_tx", "clk_ring"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_word_n", "rst_core_n", "rst_tx_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset on the test clock"

[[crossing]]
scheme = "reset"
from   = ["rst_word_n", "rst_core_n", "rst_tx_n", "rst_ring_n"]
modes  = ["full", "half"]
reason = "raw resets from outside, released through a synchronizer in their own domain; a synchronizer with a clocked output releases only at an edge at which that output is low"
gated_by = ["u_reset_word.sync", "u_reset_word.sync_meta", "u_reset_word.sync_held"]

[[crossing]]
scheme = "synchroniser"
from   = ["rate_half"]
reason = "rate select from outside, synchronized in the word and core domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_*_load.src_toggle", "u_regs.u_clear_*.src_toggle"]
reason = "load and clear toggles from the ring into the word, core and transmit domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_*_snapshot.src_request", "u_regs.u_*_snapshot.src_started[0]", "u_regs.u_*_snapshot.dst_acknowledge"]
reason = "status snapshot handshake between the word or core domain and the ring"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.link_ctrl_shadow", "u_regs.latency_a_shadow", "u_regs.latency_b_shadow"]
reason = "configuration shadows, held while their load toggle crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_*_snapshot.src_hold"]
reason = "status copies, held while the snapshot request crosses"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The abstract and the model of every corner that the top was built with,
# which make views-commit copies from the hand-off
[[rebuilt]]
committed = "views/release15/link_pair.lef"
built     = "build/handoff/link_pair.lef"

[[rebuilt]]
committed = "views/release15/link_pair_*.lib"
built     = "build/handoff/link_pair_*.lib"
