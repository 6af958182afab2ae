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

# SRAM pins that the repair left over their limits, less the margins, get
# a buffer at the pin: inputs over their slew limit and outputs over their
# load limit. Cells over their load limit grow. Rounds that mended them in
# the repair were taken back for setup elsewhere.
set slew_limit [expr {$sram_input_slew_limit * (1.0 - $routed_slew_margin / 100.0)}]
set load_limit [expr {$sram_output_load_limit * (1.0 - $routed_cap_margin / 100.0)}]
write_extracted_wires $build/eco_mend.spef slow
read_spef $build/eco_mend.spef
puts "SRAM pins given a buffer: [mend_macro_pins $::env(SRAM) $slew_limit $load_limit sg13g2_buf_4 $sram_halo $build/eco_drc.rpt \
    $build/eco_loads.rpt]"
