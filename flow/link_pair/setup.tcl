# ===========================================================================
# setup.tcl : link_pair layout settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set site              CoreSite
set site_width        0.48
set row_height        3.78
set start_utilization 0.52
set core_margin_x     1.44
set core_margin_y     3.78

set sram_width        784.48
set sram_height       191.34
set sram_halo         10.0
# Each link's channel carries its read bus, write data and SRAM pins out
# through its mouth on Metal3 and Metal5 alone. At 50 um the mouth asked
# 32 tracks a gcell against 20 to 24.
set link_channel      70.0
set channel_mouth     100.0

# Channels between partitions at the top, 63 sites wide
set top_channel       30.24

set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_margin           5.0

# Every flop takes a scan twin
set unswapped_flops   {}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set scan_chain_count  8
set scan_band         30.24
# Chains take the flops behind each clock gate one after another, as at
# the top, so that a chain leaves a gated branch of its tree once only
set scan_by_gate      1
set first_stages      {*.meta$*}
set scan_port_tree    transmit
set scan_last_tree    ring

# Core before word: a lockup latch from the word tree into the core tree
# leaves the next data pin about 1 ns at full rate, against 2.1 ns the
# other way round
set scan_tree_order   {transmit core word ring}
# The delay cell after each lockup latch. With the smaller dlygate4sd1 the
# next data pin held by 0.001 ns less than nothing at the fast corner flat,
# where the top's core and word pins differ in fall and rise.
set lockup_delay_cell sg13g2_dlygate4sd2_1
# Lockup latches and their delay cells keep out of repair
set keep_lockup_cells 1

# Trees by the port or cell at their root
set clock_trees {
    clk_word  word
    clk_core  core
    clk_tx    transmit
    clk_ring  ring
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.44
# The strap pitch is 160 sites, so that partitions placed on it at the top
# stay on the site grid
set strap_width       2.2
set strap_pitch       76.8
set strap_offset      13.6
# Metal5 straps every 12 rows, VSS 6 rows above VDD, each centred midway
# between two rails (the grid's offset counts to a strap's centre)
set metal5_strap_width  2.0
set metal5_strap_pitch  45.36
set metal5_strap_offset [expr {1.5 * $row_height}]
set sram_strap_width  2.0
set sram_strap_pitch  20.0
set sram_strap_offset 5.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set place_density     0.60
set port_buffers      1
set port_buffer_cell  sg13g2_buf_4

# Reset trees: leaf, inner and top buffer, at the library's fan-out limit
set reset_fanout      8
set reset_cells       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Repeaters from the raw reset's driver to its moved synchronizer
set reset_input_spacing 350.0
set reset_input_cell  sg13g2_buf_8

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups on a grid of at most this pitch (x, y) over each free area of the
# rows. In a logic column of 272 um this leaves every point within 87 um
# of a group's centre, and in a link channel within 76 um.
set spare_pitch       {140.0 110.0}

# Kinds of group, alternating along the grid's lines and columns. Each
# group can replace a gate of two inputs and its inverter or buffer, and
# every other group has a flop for a state bit.
set spare_kinds {
    {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1}
    {sg13g2_dfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_2 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1}
}
# Groups for logic that the grid leaves too far, such as port buffers at
# an edge, hold two gates and an inverter
set spare_gap_kinds   {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_2 1}

# Inputs on one tie cell, the library's fan-out limit
set spare_tie_fanout  8
set spare_area_limit      1.5
set spare_distance_limit  100.0

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set cluster_size      8
set tree_skew         0.1
# Root delay in steps of about 110 ps, then 40 ps
set root_delay_cells  {sg13g2_buf_4 sg13g2_buf_1}

# Latency of every tree at the slow corner, from the partition's clock port
# to the register clock pins. The four trees meet at one latency, so that
# the top's root takes each of them to 3.5 ns alike.
set tree_latency      1.30

# Each clock gate is cloned into copies of at most 8 registers within
# 200 um, so that a copy drives its registers through one leaf buffer at
# most and no gated branch sets its domain's latency. With the leaves'
# slew aim at the kit's default, copies of 8 or 24 left the core tree at
# 1.81 and 1.75 ns (mean at the tree step), one gate a bank 1.83 ns.
set gate_span         200.0
set gate_max_sinks    8

# The leaves' slew aim, as a share of the libraries' pace (0.6 is the tree
# builder's default, which aims at 92.5 ps at the registers). At 1.0 it
# aims at 154 ps, and the tree needs fewer stages. On one placement, at
# the tree step: word and core trees at 1.54 and 1.75 ns with copies of
# 24 at 0.6; 1.34 and 1.23 ns with copies of 8 at 1.0; 1.32 and 1.35 ns
# with copies of 24 at 1.0; 1.41 and 1.29 ns with copies of 8 at 0.9.
set tree_load_ratio   1.0

# The SRAMs hang on the first core tree net this much ahead of their leaf,
# through a buffer of their own, which takes back about 0.2 ns of it. Their
# read data leaves about 6.9 ns after the clock at the slow corner, and
# their data inputs ask 0.83 ns of hold there. Clocked with the registers,
# the read registers missed setup by 0.45 ns in the routed partition; with
# 0.4 ns (0.33 to 0.37 ns earlier) the routed setup slack was +0.092 ns,
# with 0.7 ns (0.44 to 0.56 ns earlier) +0.100 ns and hold +0.067 ns.
set sram_clock_advance 0.7
set sram_clock_buffer  sg13g2_buf_8

set clock_roots {
    clk_word  clk_word
    clk_core  clk_core
    clk_tx    clk_tx
    clk_ring  clk_ring
}

# Trees in the latency report, and the PHY-facing registers: the first
# after each input and those that drive each output
set latency_trees {
    word      clk_word
    core      clk_core
    transmit  clk_tx
    ring      clk_ring
}
set latency_skip      {}
set latency_case      {}
set block_clock_pins  {}
set port_groups {
    phy_rx_data  phy_rx_data*  {}            clk_word
    phy_bitslip  {}            phy_bitslip*  clk_word
    phy_tx_data  {}            phy_tx_data*  clk_tx
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access and take the larger reserve
set route_adjustments {
    Metal2         0.65
    Metal3         0.50
    Metal4-Metal5  0.15
}
# The SRAMs' data inputs ask about 1 ns of hold at the slow corner, which
# moves with slew once the wires are extracted
set hold_margin       0.10
# Hold is repaired on extracted wires only, as at the top. With the gated
# trees, the repair on global-route estimates padded the word-to-core
# crossing with two delay cells, 1.28 ns at the slow corner, and its setup
# at full rate then failed by 0.41 ns.
set global_route_hold 0
set hold_margin_only  0

# Routed repair extracts with sign-off's rules and factors. What remains
# between the two, on the endpoints and nets that bind, sets these margins
# (specification, section 12.7).
set routed_setup_margin 0.05
set routed_cap_margin   10
set routed_slew_margin  11

# Hold of the transfers between clock ports, padded after the routed repair
set transfer_hold_cell   sg13g2_buf_1
set transfer_max_buffers 4

# Margins of the last step on the transfers, timed with the delivered
# spreads: what the router's extraction and sign-off's may differ by
set trim_setup_margin 0.03
set trim_hold_margin  0.03
set transfer_trim_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# The SRAM's Liberty limits at the slow corner, on input slew and on the
# load of an output
set sram_input_slew_limit  0.5952
set sram_output_load_limit 0.064
set antenna_cell      sg13g2_antennanp
set antenna_margin    10

# Plain fill, no decap cells
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
