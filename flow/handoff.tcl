# ===========================================================================
# handoff.tcl : views of a routed level for one corner and mode
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set corner  $::env(CORNER)
set sdc     $::env(MODE_SDC)
set mode    [file rootname [file tail $sdc]]
set handoff $::env(HANDOFF)

set ::clock_tree_built 1
read_libraries $corner
read_db $build/final.odb

set spef $handoff/${design}_$corner.spef
if {![file exists $spef]} {
    write_extracted_wires $spef $corner
}
read_spef $spef
read_constraints $sdc
read_spef $spef

# Constraints once a mode, netlist and abstract once
if {$corner eq "slow"} {
    write_sdc -map_hpins $handoff/${design}_$mode.sdc
}
if {$corner eq "slow" && $mode eq "full"} {
    write_verilog $handoff/$design.v
    if {$design eq "daq_top"} {
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    }
}

# The top's Liberty for each functional mode. Its constraints carry the
# drivers of the ports, which the arcs then count.
if {$design eq "daq_top" && $mode ne "shift"} {
    write_timing_model -library_name ${design}_${corner}_$mode $handoff/${design}_${corner}_$mode.lib
}
