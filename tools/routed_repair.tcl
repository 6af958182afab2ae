# ===========================================================================
# routed_repair.tcl : repair rounds on the router's own extraction
# ===========================================================================

# The router's repair_timing prices wires by its estimate, which at the
# SRAMs' data pins read up to 1.2 ns kinder on hold than the extraction.
# This repair extracts, repairs, routes the touched nets and extracts again,
# and takes back a round that loses.
# The extraction takes the slow corner's rules, whose capacitance carries
# sign-off's factor, and prices every net exactly. Load and slew keep the
# margins that the specification derives from the remaining mismatch.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES_slow) -exact] \
    -design_args [list -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin] \
    -route_args [list -output_drc $build/eco_drc.rpt]
