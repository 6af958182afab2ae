# ===========================================================================
# views_reference.tcl : routed daq_top figures for the hand-off view check
# ===========================================================================

source checks/views_ports.tcl

set corner  $::env(CORNER)
set handoff $::env(HANDOFF)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The routed top with the partition's views and the hand-off wires
proc read_design {} {
    global corner handoff
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
        read_lef [need_file $lef]
    }
    foreach lib [concat $::env(CELL_LIB) $::env(MACRO_LIBS)] {
        read_liberty [need_file $lib]
    }
    read_db [need_file $::env(LAYOUT)]
    set spef [need_file $handoff/daq_top_$corner.spef]
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc [need_file constraints/daq_top/$::env(MODE).sdc]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $spef
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

proc box_text {layer box} {
    format "%s %d %d %d %d" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Outline, every port's shapes, and the supply metal of the layer that
# carries the supply pins: the top's straps and the partitions' pins
proc write_layout {out supply_layer} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    puts $out [format "outline %d %d %d" [$die dx] [$die dy] [$block getDbUnitsPerMicron]]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            puts $out [format "layer %s %d" [$layer getName] [$layer getRoutingLevel]]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [format "pin %s %s %s %s" [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
                               [box_text [$box getTechLayer] $box]]
            }
        }
    }

    set layer [[ord::get_db_tech] findLayer $supply_layer]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                    puts $out "strap $name [box_text $layer $wire]"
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
                    puts $out "strap $name [box_text $layer $rect]"
                }
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

if {[catch read_design message]} {
    puts "views_reference: $message"
    exit 1
}

set out [open $::env(FIGURES) w]
set count [write_port_figures $out]
if {[info exists ::env(LAYOUT_FIGURES)]} {
    set layout [open $::env(LAYOUT_FIGURES) w]
    write_layout $layout $::env(SUPPLY_LAYER)
    puts $layout "end"
    close $layout
}
puts $out "end $count"
close $out
