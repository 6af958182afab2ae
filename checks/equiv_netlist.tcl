# ===========================================================================
# equiv_netlist.tcl : placed netlist for the equivalence check
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(LAYOUT)

# The scan outputs are tied low in the RTL and carry the chains once they
# are stitched, so they are left out on both sides of the proof
set block   [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(REMOVED_PORTS)} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "ports left out: $removed"

write_verilog $::env(NETLIST)
