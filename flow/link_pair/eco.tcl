# ===========================================================================
# eco.tcl : link_pair changes to the routed database
# ===========================================================================

# This file will hold the partition's engineering changes after routing:
# each round names the cells that it adds or resizes and the nets whose
# wires it destroys, so that only those are routed again.
