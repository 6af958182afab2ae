# ===========================================================================
# extract_wires.tcl : extracted wires of one routed level
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

read_db $::env(LAYOUT)
write_extracted_wires $::env(SPEF) $::env(CORNER)
