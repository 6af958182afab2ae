# ===========================================================================
# geometry.tcl : grids, tracks, rows, pins and strap joins
# ===========================================================================

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# The platform's own tracks miss the cells' pins, which sit on a grid of one
# site (0.48 um) in x and a ninth of a row (0.42 um) in y
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc remove_rows_between {low high} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= round($low * $unit) && [$box yMax] <= round($high * $unit)} {
            odb::dbRow_destroy $row
        }
    }
}

proc remove_rows_narrower {width} {
    set block [ord::get_db_block]
    set limit [expr {round($width * [$block getDbUnitsPerMicron])}]
    set removed 0
    foreach row [$block getRows] {
        if {[[$row getBBox] getDX] < $limit} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    return $removed
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins spread evenly over a stretch of one edge, in list order from west to
# east or from south to north, each on a track of its layer
proc place_pin_row {pins edge layer from to} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $unit}]
    set step  [expr {($to - $from) / [llength $pins]}]
    if {$step < 2 * $pitch} {
        error "place_pin_row: [llength $pins] pins do not fit $from to $to on the $edge edge"
    }

    set index 0
    foreach pin $pins {
        set along [snap_down [expr {$from + ($index + 0.5) * $step}] $pitch]
        switch $edge {
            north { set location [list $along [expr {double([$die yMax]) / $unit}]] }
            south { set location [list $along [expr {double([$die yMin]) / $unit}]] }
            west  { set location [list [expr {double([$die xMin]) / $unit}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $unit}] $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# A strap of the top that stops short of a block's supply pin on the same
# layer and in the same column, south or north of the block, is drawn on to
# overlap the pin's end by the given length, since the grid keeps its
# distance from the block's outline
proc join_straps_to_pins {blocks layer_name reach overlap} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set reach   [expr {round($reach * $unit)}]
    set overlap [expr {round($overlap * $unit)}]
    set joined 0
    foreach inst $blocks {
        lassign [$inst getLocation] origin_x origin_y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach pin [$mpin getGeometry] {
                    # The strap's full length, not the squares at its ends
                    if {[$pin getTechLayer] ne $layer || [$pin yMin] != 0 || [$pin yMax] != [[$inst getMaster] getHeight]} {
                        continue
                    }
                    set x1 [expr {$origin_x + [$pin xMin]}]
                    set x2 [expr {$origin_x + [$pin xMax]}]
                    set south $origin_y
                    set north [expr {$origin_y + [[$inst getMaster] getHeight]}]
                    foreach swire [$net getSWires] {
                        foreach strap [$swire getWires] {
                            if {[$strap isVia] || [$strap getTechLayer] ne $layer ||
                                [$strap xMin] != $x1 || [$strap xMax] != $x2} {
                                continue
                            }
                            if {[$strap yMax] < $south && [$strap yMax] >= $south - $reach} {
                                odb::dbSBox_create $swire $layer $x1 [$strap yMax] $x2 [expr {$south + $overlap}] STRIPE
                                incr joined
                            } elseif {[$strap yMin] > $north && [$strap yMin] <= $north + $reach} {
                                odb::dbSBox_create $swire $layer $x1 [expr {$north - $overlap}] $x2 [$strap yMin] STRIPE
                                incr joined
                            }
                        }
                    }
                }
            }
        }
    }
    return $joined
}
