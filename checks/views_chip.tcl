# ===========================================================================
# views_chip.tcl : daq_top timed through its views in a chip wrapper
# ===========================================================================

source checks/views_ports.tcl

set block_name u_block

source flow/daq_top/setup.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The wrapper's ports meet the block's pins one to one, with no wire
# between, and the chip-side constraints drive and load them
proc read_design {} {
    read_lef [need_file $::env(TECH_LEF)]
    read_lef [need_file $::env(CELL_LEF)]
    read_lef [need_file $::env(VIEW_LEF)]
    read_liberty [need_file $::env(CELL_LIB)]
    read_liberty [need_file $::env(VIEW_LIB)]
    read_verilog [need_file $::env(WRAPPER)]
    link_design chip
    read_sdc [need_file $::env(CHIP_SDC)]
}

if {[catch read_design message]} {
    puts "views_chip: $message"
    exit 1
}
puts "views read"

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

proc box_text {box} {
    format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc write_abstract {out master} {
    puts $out [format "outline %d %d %d" [$master getWidth] [$master getHeight] \
                   [[ord::get_db_block] getDbUnitsPerMicron]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out [format "pin %s %s %s %s" [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
                               [box_text $box]]
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $out "obs [box_text $box]"
    }
    foreach pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
        puts $out [format "libpin %s %s" [get_name $pin] [get_property $pin direction]]
    }
}

# The chip's own straps on the layer above the block's supply pins, in a
# grid of its own, and a macro grid that joins the two with vias only, as a
# chip joins a hardened block. Each pin shape taller than the straps'
# pitch must take at least one via of its net.
proc write_supply_joins {out master pin_layer strap_layer pitch width} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set margin 100.0
    set width_um  [expr {double([$master getWidth]) / $unit}]
    set height_um [expr {double([$master getHeight]) / $unit}]
    initialize_floorplan -site $::site \
        -die_area [list 0 0 [expr {$width_um + 2 * $margin}] [expr {$height_um + 2 * $margin}]] \
        -core_area [list 10 10 [expr {$width_um + 2 * $margin - 10}] [expr {$height_um + 2 * $margin - 10}]]
    place_inst -name $::block_name -location [list $margin $margin] -orientation R0 -status FIRM

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name chip -voltage_domains CORE
    add_pdn_stripe -grid chip -layer $strap_layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
        -spacing [expr {$pitch / 2 - $width}]
    define_pdn_grid -name block -macro -instances $::block_name -voltage_domains CORE
    add_pdn_connect -grid block -layers [list $pin_layer $strap_layer]
    pdngen

    set inst    [$block findInst $::block_name]
    set reach   [expr {round(($pitch + $width) * $unit)}]
    foreach name {VDD VSS} {
        set vias {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    lappend vias [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
                }
            }
        }
        set shapes 0
        set joined 0
        foreach shape [[$inst findITerm $name] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne $pin_layer || [$rect dy] < $reach} {
                continue
            }
            incr shapes
            foreach via $vias {
                lassign $via x y
                if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                    incr joined
                    break
                }
            }
        }
        puts $out [format "join %s %d %d %d" $name $shapes $joined [llength $vias]]
    }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set out [open $::env(FIGURES) w]
set count [write_port_figures $out]

# The chip-side driver's delay at each clock pin of the block
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    puts $out [format "clock %s %s %.6f" [get_name $clock] $port \
                   [get_property [get_pins $block_name/$port] arrival_max_rise]]
    incr count
}

if {[info exists ::env(ABSTRACT_FIGURES)]} {
    set master [[[ord::get_db_block] findInst $block_name] getMaster]
    set abstract [open $::env(ABSTRACT_FIGURES) w]
    write_abstract $abstract $master
    # Chip straps of 10 um, a VDD and a VSS one every 100 um. A grid that
    # can't be built joins nothing.
    if {[catch {write_supply_joins $abstract $master $::env(SUPPLY_LAYER) $::env(CHIP_STRAP_LAYER) 100.0 10.0} message]} {
        puts "views_chip: $message"
        foreach name {VDD VSS} {
            puts $abstract "join $name 0 0 0"
        }
    }
    puts $abstract "end"
    close $abstract
}

puts $out "end $count"
close $out
