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
set handoff $::env(HANDOFF)

set supply_layer TopMetal1
set origin       "Written by flow/handoff.tcl in make views."
set copied       "Written by flow/abstract.tcl, copied by flow/handoff.tcl in make views."

set mode_names [dict create \
    full  "functional at full rate" \
    half  "functional at half rate" \
    shift "scan shift on test_clk" \
    flow  "the flow's own, full rate with test_mode and scan_en free"]

# ---------------------------------------------------------------------------
# Headers
# ---------------------------------------------------------------------------

# The writer's comment lines at the head of a file give way to a banner of
# the file's name and origin, which is the same at every run, so that a
# committed copy can be compared with a rebuilt one
proc write_header {file style title notes} {
    set input [open $file]
    set lines [split [read -nonewline $input] \n]
    close $input

    switch $style {
        hash  { set writer {^# generated-by:} }
        c     { set writer {^\s*/\*.*\*/\s*$} }
        slash { set writer {^//} }
    }
    set body {}
    set head 1
    foreach line $lines {
        if {$head && [regexp {lu_table_template|^\s*cell\s*\(|^MACRO|^module|^current_design} $line]} {
            set head 0
        }
        if {$head && [regexp $writer $line]} {
            continue
        }
        lappend body $line
    }

    set rule [string repeat = 75]
    set banner [concat [list $rule "[file tail $file] : $title" $rule] $notes]
    switch $style {
        hash  { set banner [lmap line $banner {string trimright "# $line"}] }
        slash { set banner [lmap line $banner {string trimright "// $line"}] }
        c {
            set banner [concat [list "/* [lindex $banner 0]"] \
                            [lmap line [lrange $banner 1 end] {string trimright " * $line"}] [list " */"]]
        }
    }

    set output [open $file w]
    puts $output [join [concat $banner $body] \n]
    close $output
}

# A view that another step of the flow writes, copied with the banner
proc copy_view {source target style title notes} {
    file copy -force $source $target
    write_header $target $style $title $notes
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The grid of the top makes pins of its straps only where they meet the die
# edge. The chip joins the block from TopMetal2 anywhere along the straps,
# so every strap of the layer, the top's own and the partitions' supply
# pins, becomes a pin shape. Shapes inside another are left out.
proc supply_pins_from_straps {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set counts {}
    foreach name {VDD VSS} {
        set net   [$block findNet $name]
        set bterm [$block findBTerm $name]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                    lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape shape_layer rect
                if {$shape_layer eq $layer} {
                    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }

        set boxes [lsort -unique $boxes]
        set kept {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set inside 0
            foreach other $boxes {
                lassign $other a1 b1 a2 b2
                if {$other ne $box && $a1 <= $x1 && $b1 <= $y1 && $a2 >= $x2 && $b2 >= $y2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend kept $box
            }
        }

        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box $kept {
            odb::dbBox_create $bpin $layer {*}$box
        }
        $bpin setPlacementStatus FIRM
        lappend counts $name [llength $kept]
    }
    return $counts
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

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

# The flow's constraints set a mode of their own, so the views' mode is
# named after the file once they are read
set mode [file rootname [file tail $sdc]]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_sdc -map_hpins $handoff/${design}_$mode.sdc
    write_header $handoff/${design}_$mode.sdc hash "$design constraints in mode $mode" \
        [list "Mode $mode: [dict get $mode_names $mode]." $origin]
}
if {$mode eq "flow"} {
    exit
}

# ---------------------------------------------------------------------------
# Netlist and abstract
# ---------------------------------------------------------------------------

if {$corner eq "slow" && $mode eq "full"} {
    write_verilog $handoff/$design.v
    write_header $handoff/$design.v slash "$design routed netlist, without supply ports" [list $origin]

    if {$design eq "daq_top"} {
        foreach {net count} [supply_pins_from_straps $supply_layer] {
            puts "supply pin $net: $count shapes on $supply_layer"
        }
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
        write_header $handoff/$design.lef hash "$design abstract" \
            [list "Supply pins are the $supply_layer straps, the partitions' among them." $origin]
    } else {
        copy_view $build/$design.lef $handoff/$design.lef hash "$design abstract" [list $copied]
    }
}

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

# The top's model of each mode. The drivers and loads that the mode sets on
# the ports leave the model as it is, since each arc is a table over the
# slew or load at the pin, so the mode's own constraints serve.
set early "Early delays stand in the timing groups with an sdf_cond."
if {$design eq "daq_top"} {
    write_timing_model -library_name ${design}_${corner}_$mode $handoff/${design}_${corner}_$mode.lib
    write_header $handoff/${design}_${corner}_$mode.lib c "$design at the $corner corner in mode $mode" \
        [list $early $origin]
} elseif {$mode eq "full"} {
    copy_view $build/${design}_$corner.lib $handoff/${design}_$corner.lib c \
        "$design at the $corner corner, for the top" [list $early $copied]
}
