# ===========================================================================
# setup.tcl : daq_top layout settings
# ===========================================================================

# The kit's grid, the strap pitch and the channel width follow the partition
source flow/link_pair/setup.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set partition         link_pair
set band_height       300.0
set derandomizer_gap  120.0
set strip_overhang    150.0
set strip_modules     {u_derandomizer.* u_builder.*}
set capture_halves    {u_builder.u_west.* u_builder.u_east.*}

# The glitch-free muxes' control registers run on the mux input clocks and
# stay out of the scan chains
set unswapped_flops   {u_word_mux.* u_core_mux.*}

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
