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
set link_channel      50.0
set channel_mouth     100.0

# Channels between partitions at the top, 63 sites wide
set top_channel       30.24

set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_margin           5.0

# Every flop takes a scan twin
set unswapped_flops   {}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.44
# The strap pitch is 160 sites, so that partitions placed on it at the top
# stay on the site grid
set strap_width       2.2
set strap_pitch       76.8
set strap_offset      13.6
set sram_strap_width  2.0
set sram_strap_pitch  20.0
set sram_strap_offset 5.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set place_density     0.60
