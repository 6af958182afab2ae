# ===========================================================================
# eco_prepare.tcl : daq_top changes ahead of routed repair
# ===========================================================================

# Each partition is signed off with its word, core and transmit clocks
# arriving together, and its crossings between them hold on that alone. The
# trees built on estimated wires deliver them up to 0.3 ns apart on the
# extracted ones, so the earlier pins are delayed to the latest. A second
# pass on the wires of the first takes out what the first misjudged.
foreach {port value} $latency_case {
    set_case_analysis $value [get_ports $port]
}
for {set pass 1} {$pass <= $alignment_passes} {incr pass} {
    write_extracted_wires $build/eco_alignment.spef
    read_spef $build/eco_alignment.spef
    global_route -start_incremental
    set aligned [align_block_clock_pins [instances_of $partition] $aligned_clock_pins \
                     $alignment_cell $alignment_stage_delay]
    puts "clock pin alignment buffers, pass $pass: $aligned"
    detailed_placement
    global_route -end_incremental
    if {$aligned == 0} {
        break
    }
    detailed_route -output_drc $build/eco_drc.rpt
}

# Trimmed at both corners, in passes on the wires of the pass before
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
    write_extracted_wires $build/eco_alignment.spef
    read_spef $build/eco_alignment.spef
    global_route -start_incremental
    set trimmed [trim_block_clock_pins [instances_of $partition] $aligned_clock_pins $alignment_trim_cells 4]
    puts "clock pin trim changes, pass $pass: $trimmed"
    detailed_placement
    global_route -end_incremental
    if {$trimmed == 0} {
        break
    }
    detailed_route -output_drc $build/eco_drc.rpt
}

foreach {port value} $latency_case {
    unset_case_analysis [get_ports $port]
}
