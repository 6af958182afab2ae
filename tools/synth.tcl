# ===========================================================================
# synth.tcl : synthesis of one level to a flat netlist
# ===========================================================================

set design $env(DESIGN)
set out    $env(BUILD_DIR)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The technology LEF gives the wire estimate. Without it the wire-load model
# of the Liberty is taken, which more than doubles an IHP block.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# The first Liberty sets the units, so macro views come last
read_liberty $env(CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Scan flops are swapped in after the floorplan, and delay cells belong to
# hold repair
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

set_thread_count $env(THREADS)

# ---------------------------------------------------------------------------
# Registers and names
# ---------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so that
# the equivalence check and the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept for the names of their cells, and logic is still
# optimised across their borders. Small wrappers are flattened, so that the
# constraints name their cells alike here and in the flat netlist.
set_keep_hierarchy -all -min_size 100 -across

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach box $env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$env(RTL_FILES)
link_design

# Kit cells instantiated in the clock wrappers stay as written, also an
# always-enabled gate, which would otherwise be folded away
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
if {[llength $kit_cells] > 0} {
    set_dont_touch $kit_cells
}

# Listed under their names in the flat netlist, where levels join by dots
set kept [open $out/kept_cells.txt w]
foreach cell $kit_cells {
    puts $kept [string map {/ .} [get_full_name $cell]]
}
close $kept

foreach folder $env(SDC_DIRS) {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $env(SDC_FILE)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize

write_netlist -flat -paths $out/synth.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                       > $out/synth_results.rpt
report_cell_usage -flat              > $out/synth_cells.rpt
report_checks -group_path_count 20   > $out/synth_timing.rpt

# Cell count by kind, in the same classes as the placed count
proc cell_class {cell} {
    set master [get_property $cell ref_name]
    switch -glob $master {
        sg13g2_tie*     { return ties }
        sg13g2_buf_*    { return buffers }
        sg13g2_dlygate* { return buffers }
        sg13g2_*df*     { return registers }
        sg13g2_dl*      { return registers }
        sg13g2_*        { return gates }
        default         { return macros }
    }
}

set classes {registers gates buffers ties macros}
foreach class $classes {
    set count($class) 0
    set area($class)  0.0
}
foreach cell [get_cells *] {
    set class [cell_class $cell]
    incr count($class)
    # A black box has no area
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area($class) [expr {$area($class) + $cell_area}]
    }
}

set report [open $out/synth_count.rpt w]
puts $report [format "%-12s %10s %14s" class cells area_um2]
set total_count 0
set total_area  0.0
foreach class $classes {
    puts $report [format "%-12s %10d %14.1f" $class $count($class) $area($class)]
    if {$class ne "macros"} {
        incr total_count $count($class)
        set total_area [expr {$total_area + $area($class)}]
    }
}
puts $report [format "%-12s %10d %14.1f" "std cells" $total_count $total_area]
close $report
