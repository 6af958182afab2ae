# ===========================================================================
# setup.tcl : daq_top layout settings
# ===========================================================================

# The kit's grid, the strap pitch and the channel width follow the partition
source flow/link_pair/setup.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set partition         link_pair
# The strip over the derandomizer SRAMs carries the read buses of u_pair1
# and u_pair2 sideways to the capture halves. At 300 um, 963 nets had to
# cross the strip over bank 1 against 794 tracks, and the detailed route
# stalled there. Ten more rows give it about 150 tracks more.
set band_height       340.0

# Rows above the partitions for the buffers of the PHY ports, which pass
# straight down into the partitions' north pins. Each buffer stands under
# its port, so the upper three rows hold them all. The strip's height is
# set by the wires that run along it: with three rows, global route found
# 1,065 nets to cross into the partitions' row against 352 tracks.
set port_strip_rows   6
set kept_port_buffers {phy_rx_data* phy_bitslip* phy_tx_data*}
set derandomizer_gap  120.0
set strip_overhang    150.0
# No module is held in the strip. Held there, the builder, its CRC and the
# derandomizer asked 1,290 nets of global route across the strip's ends
# over bank 1, against about 880 tracks of Metal3 and Metal5 in all. Free,
# the placer keeps the read buffer by the SRAMs on timing alone.
set strip_modules     {}
set capture_halves    {u_builder.u_west.* u_builder.u_east.*}

# The derandomizer's read registers, fenced with their input muxes in a band
# of 12 rows along the banks' pin edges
set read_registers    {u_derandomizer.buffer*}
set read_fence_height 45.36
set stream_registers  {u_stream.*}

# The glitch-free muxes' control registers run on the mux input clocks and
# stay out of the scan chains
set unswapped_flops   {u_word_mux.* u_core_mux.*}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Trees by the test mux at their root. Each chain of the top runs on into
# the same chain of every partition, whose clock pins feed the same trees.
set clock_trees {
    u_word_test_mux.gate_out  word
    u_core_test_mux.gate_out  core
    u_tx_test_mux.gate_out    transmit
    u_ring_test_mux.gate_out  ring
}
set partition_clock_pins {
    word      clk_word
    core      clk_core
    transmit  clk_tx
    ring      clk_ring
}

# The capture queue's two entries of each half sit behind clock gates of
# their own and are placed bit by bit side by side. Taken along the bands
# alone, the chains went from one entry's branch to the other's at almost
# every flop, shared only the core tree's first stages there, and the
# derates on the rest asked for a hold cell on 1,680 links (release 1.2).
set scan_by_gate      1

# Core before word: a lockup latch from the word tree into the core tree
# would leave the chain a twelfth of a bunch crossing less half a word
# period in the functional modes. The transmit tree then leads into the
# ring tree, whose paths into the ring clock are bounded at the top.
set scan_tree_order   {core word transmit ring}

# Where the band's logic is expected, for the track count before placement.
# The first pattern that matches a cell's name decides.
set band_areas {
    u_builder.u_west.*  west_capture
    u_builder.u_east.*  east_capture
    u_builder.*         strip
    u_derandomizer.*    strip
    u_stream.*          gap
    u_rate_control.*    gap
    u_word_mux.*        gap
    u_core_mux.*        gap
    u_*_test_mux.*      gap
    u_tx_gate.*         gap
    u_fast_command.*    west_end
    u_ring.*            west_end
    u_regs.*            west_end
    *                   band
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The strip over the SRAMs is two thirds full, which the target density
# must allow
set signal_layers     Metal2-TopMetal1
set place_density     0.70

# Repair takes no buffer below drive 4. Its chains of buf_1 and buf_2 on the
# band's long nets ran at slews of 0.5 to 1 ns, which sign-off's extraction
# read up to 0.5 ns slower than the router's.
set repair_dont_use   {sg13g2_buf_1 sg13g2_buf_2}

set port_buffers      1

# Hold is repaired after routing only. At global route the estimates read
# the top's register clocks 0.45 to 0.6 ns later than the extraction does at
# the fast corner, and the partitions' pins 0.27 ns later, and the repair
# there put 660 cells on read paths that hold by 0.22 ns without them.
set global_route_hold 0

# The routed repair pads only the ends that miss the hold margin. With the
# chains taken by clock gate and no hold repair at global route, the ends
# that met it took another 480 cells by default.
set hold_margin_only  1

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The band is long and full, so the top's groups are smaller than the
# partition's and spread wider. Three lines of 113 um span the band, and a
# column of 140 um leaves every point of it within 90 um of a group's centre,
# which legalizing the groups moves by a few um. At 150 um a repair buffer
# lay 100.0 um from its group. Shares that hold no logic at placement, such
# as most of the port buffer strip, take the gap groups.
set spare_pitch       {140.0 125.0}

# One kind in four holds a flop, and the mux and the buffer take turns
# with the and-or-invert. The port buffer strip takes the gap groups.
set spare_kinds {
    {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_2 1 sg13g2_a21oi_1 1}
    {sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1}
    {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_2 1 sg13g2_a21oi_1 1}
    {sg13g2_dfrbpq_1 1 sg13g2_inv_2 1}
}

# The port buffer strip's gap groups hold a NAND and a NOR, which an
# inverter needs neither of (either serves as one with its inputs joined),
# so that the spares stay within 1.5% of the cell area placed (1.51% with
# an inverter in each)
set spare_gap_kinds   {sg13g2_nand2_1 1 sg13g2_nor2_1 1}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The top's registers and, through the partitions' own trees, theirs meet
# 3.5 ns after the clock ports at the slow corner
set tree_latency      3.50

# Each PLL clock feeds its muxes and the transmit root gate through one
# root buffer and a trunk, so that the root paths match. In mode half the
# word and core trees both carry clk_80, and a hold check between them
# gets back the derates of every stage that they share. One clk_80 buffer
# and trunk therefore serve both muxes and the transmit gate, and the
# trunk takes part of the root delay ahead of the split. The ring clock
# gets a trunk of the same depth ahead of its test mux, so that the test
# clock, which enters at the test muxes, meets equal remainders.
set root_buffer       sg13g2_buf_8
set root_groups {
    clk_160  {u_word_mux.*}
    clk_120  {u_core_mux.*}
    clk_80   {u_word_mux.* u_core_mux.* u_tx_gate.*}
}
set trunk_pairs       3
set trunk_cell        sg13g2_inv_8
set trunk_fanout      8
set trunk_ports       {ring_clk}

set mux_gates         {u_word_mux.gate_* u_core_mux.gate_* u_tx_gate.gate_*}

# Tree cells of drive 4 and up. The tree builder's delay chains of buf_1 and
# inv_1 read up to 0.45 ns later in sign-off's extraction than in the
# router's, which left the fast-command queue's clock late.
set tree_cells        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The leaves' slew aim and the gate copies follow the partition's. On one
# placement, at the tree step: the core tree's skew was 0.48 ns with copies
# of 24 at the builder's own aim, 0.38 ns with copies of 8, 0.37 ns with
# copies of 8 at the partition's aim, and 0.46 ns with copies of 24 there.

# The derandomizer SRAMs hang on the first tree net this much ahead of their
# leaf. Their own buffer takes back about 0.2 ns of it.
set sram_clock_advance 0.80
set sram_clock_buffer  sg13g2_buf_8

set clock_roots {
    u_word_test_mux.gate_out/Y  clk_160
    u_core_test_mux.gate_out/Y  clk_120
    u_tx_test_mux.gate_out/Y    clk_80
    u_ring_test_mux.gate_out/Y  ring_clk
}

# The mux control registers run on the PLL clocks ahead of the muxes, and
# the derandomizer SRAMs are clocked early on purpose
set latency_skip      {u_word_mux.* u_core_mux.* u_derandomizer.u_bank*}

# With test_mode free the test clock shares every root, and a register's
# arrival would mix both clocks
set latency_case      {test_mode 0}
set latency_trees {
    word      clk_160
    core      clk_120
    transmit  clk_80
    ring      ring_clk
}
set port_groups       {}

# Clock pins of each partition that the routed top aligns, and the delay of
# one stage of the cell that does it at the slow corner, as measured on the
# routed top. A pass adds at most one stage to a pin, and only to one that
# lags by more than 60% of a stage, so that no pass overshoots the one
# before: with whole stages rounded, a spread of 0.13 ns was left, which
# cost the word-to-core transfers 0.04 ns of hold at the fast corner. The
# passes stop once none adds a stage. Three were too few when the core pins
# came 0.49 ns early, and they were left 0.19 ns apart.
set aligned_clock_pins    {clk_word clk_core clk_tx}
set alignment_cell        sg13g2_buf_4
set alignment_stage_delay 0.15
set alignment_passes      6
set alignment_trim_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_passes           2

# Arrival at the partitions' clock pins, to which their own tree latency
# adds
set block_clock_pins {
    pins_word      u_pair*/clk_word
    pins_core      u_pair*/clk_core
    pins_transmit  u_pair*/clk_tx
    pins_ring      u_pair*/clk_ring
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The strip over each derandomizer SRAM lies between the SRAM and a
# partition, so its wires leave it only sideways, on Metal3 and Metal5.
# Over bank 1 they are 763 against 713 tracks with Metal3 at 0.5, so
# Metal3 keeps the same small reserve as the layers above.
set route_adjustments {
    Metal2            0.65
    Metal3-TopMetal1  0.15
}

# Over the derandomizer SRAMs only Metal5 and TopMetal1 are free. Filled to
# the global router's capacity there, the detailed route stalled at about
# 1,100 violations over bank 1, so the capacity there is cut further and
# the strip above takes the rest.
set sram_route_adjustments {
    Metal5     0.25
    TopMetal1  0.25
}
