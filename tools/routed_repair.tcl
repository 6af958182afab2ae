# ===========================================================================
# routed_repair.tcl : repair rounds on the router's own extraction
# ===========================================================================

# The router's repair_timing prices wires by its estimate, which at the
# SRAMs' data pins read up to 1.2 ns kinder on hold than the extraction.
# This repair extracts, repairs, routes the touched nets and extracts again,
# and takes back a round that loses.
# Sign-off's own extraction read a few percent more load on a pin that
# this one had just under its limit, hence the margin on load and slew. The
# setup margin stands for the 12% more capacitance of sign-off's slow corner.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin 10 -slew_margin 10] \
    -route_args [list -output_drc $build/eco_drc.rpt]
