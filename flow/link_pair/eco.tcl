# ===========================================================================
# eco.tcl : link_pair changes to the routed database
# ===========================================================================

# Setup, then hold at both corners on the extracted wires. Only the nets
# that the repair touched are routed again. A router with a repair of its
# own on extracted wires runs that in place of this round.
if {$::env(ROUTED_REPAIR) ne ""} {
    source $::env(ROUTED_REPAIR)
} else {
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $hold_margin
    adopt_cells_in_fences
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt
}
