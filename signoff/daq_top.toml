# ===========================================================================
# daq_top.toml : sign-off configuration of the daq_top level
# ===========================================================================

include = "signoff/daq_top.limits.toml"
design  = "designs/daq_top.json"

# The three PLL clocks all rise at every bunch-crossing boundary
related_clocks = [["clk_160", "clk_120", "clk_80"]]

[files]
synth = "build/daq_top/synth.v"
def   = "build/daq_top/final.def"
gds   = "build/daq_top/final.gds"

# The kit's main rules over the merged GDS, as at a release of over 10,000
# cells. With the extra rules as well, their decks ran over 80 minutes each
# on the merged top and had not finished after 90.
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Power and area of release 1.3
# ---------------------------------------------------------------------------

# A tenth less power than release 1.2 in the same workload run (251.03 mW
# in R23), and no more cell area, spare cells included (484,778.65 um2)
[[goal]]
figure = "power_mw"
max    = 225.9

[[goal]]
figure = "cell_area_um2"
max    = 484779

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "full"
sdc  = ["constraints/daq_top/full.sdc"]

[[mode]]
name = "half"
sdc  = ["constraints/daq_top/half.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/daq_top/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "link_pair"
lef    = "build/link_pair/link_pair.lef"
gds    = "build/link_pair/final.gds"
lib    = { slow = "build/link_pair/link_pair_slow.lib", typical = "build/link_pair/link_pair_typ.lib", fast = "build/link_pair/link_pair_fast.lib" }
report = "build/signoff/link_pair/report.json"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_word_n", "rst_core_n", "rst_tx_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset on the test clock"

[[crossing]]
scheme = "other"
from   = ["rate_half", "rst_word_n", "rst_core_n", "rst_tx_n", "rst_ring_n"]
to     = ["u_pair*.rate_half", "u_pair*.rst_*"]
reason = "passed raw to the partitions, which synchronize them and sign off those crossings at their own level"

[[crossing]]
scheme = "reset"
from   = ["rst_word_n", "rst_core_n", "rst_tx_n", "rst_ring_n"]
modes  = ["full", "half"]
reason = "raw resets from outside, released through synchronizers in their own domain and in the rate muxes; a synchronizer with a clocked output releases only at an edge at which that output is low"
gated_by = ["u_reset_core.sync", "u_reset_core.sync_meta", "u_reset_core.sync_held", "u_reset_tx.sync", "u_reset_tx.sync_meta", "u_reset_tx.sync_held"]

[[crossing]]
scheme = "synchroniser"
from   = ["rate_half"]
reason = "rate select from outside, synchronized on both inputs of the word mux and in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_busy_level.src_toggle", "u_regs.u_clear.src_toggle"]
reason = "busy level load and counter clear toggles from the ring into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_*_status.src_request", "u_regs.u_*_status.src_started[0]", "u_regs.u_*_status.dst_acknowledge"]
reason = "status snapshot handshake between the core or transmit domain and the ring"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.level_shadow"]
reason = "busy level shadow, held while its load toggle crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_*_status.src_hold"]
reason = "status copies, held while the snapshot request crosses"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_pair*/scan_in*" = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement, through the partitions' scan inputs"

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

# The abstract and the model of every corner and mode that the chip takes,
# which make views-commit copies from the hand-off
[[rebuilt]]
committed = "views/release15/daq_top.lef"
built     = "build/handoff/daq_top.lef"

[[rebuilt]]
committed = "views/release15/daq_top_*.lib"
built     = "build/handoff/daq_top_*.lib"
