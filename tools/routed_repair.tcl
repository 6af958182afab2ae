# ===========================================================================
# routed_repair.tcl : repair rounds on the router's own extraction
# ===========================================================================

# The router's repair_timing prices wires by its estimate, which at the
# SRAMs' data pins read up to 1.2 ns kinder on hold than the extraction.
# This repair extracts, repairs, routes the touched nets and extracts again,
# and takes back a round that loses.
# Sign-off times the slow corner with 12% more capacitance than this
# extraction gives, so load and slew keep 15% in hand, and the setup margin
# stands for the same difference in delay.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin 15 -slew_margin 15] \
    -route_args [list -output_drc $build/eco_drc.rpt]
