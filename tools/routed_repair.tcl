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
# The pass under the shift constraints repairs hold alone. Load and slew
# are repaired once, in the pass under the flow's constraints: in both, the
# first built chains of small buffers on SRAM outputs that cost 2.5 ns.
# That pass takes every round that gains, since one that mended loads was
# taken back for too little gain and left 22 pins over their limits.
# Hold repair pads ends that already meet the margin as well, unless it is
# told to keep nothing in hand there
set design_repair [expr {[string match *shift* $::env(ECO_SDC)] ? [list -skip_design] : [list -all_gains]}]
set hold_repair   [expr {$hold_margin_only ? [list -hold_args [list -hold_missed_only]] : {}}]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES_slow) -exact] \
    -design_args [list -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin] \
    -route_args [list -output_drc $build/eco_drc.rpt] {*}$design_repair {*}$hold_repair
