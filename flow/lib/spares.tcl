# ===========================================================================
# spares.tcl : spare cell groups for metal-only changes
# ===========================================================================

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Free areas as rectangles: the rows cut into vertical slabs where any row
# starts or ends, each slab's rows merged into runs, and slabs whose runs
# match merged side by side
proc spare_regions {} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set rows  {}
    set edges {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend edges [$box xMin] [$box xMax]
    }
    if {[llength $rows] == 0} {
        error "spare_regions: the block has no rows"
    }
    set edges [lsort -integer -unique $edges]

    set slabs {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach row [lsort -integer -index 1 $rows] {
            lassign $row x1 y1 x2 y2
            if {$x1 > $left || $x2 < $right} {
                continue
            }
            if {[llength $spans] && [lindex $spans end 1] >= $y1} {
                lset spans end 1 [expr {max([lindex $spans end 1], $y2)}]
            } else {
                lappend spans [list $y1 $y2]
            }
        }
        if {[llength $slabs] && [lindex $slabs end 1] == $left && [lindex $slabs end 2] eq $spans} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $spans]
        }
    }

    set regions {}
    foreach slab $slabs {
        lassign $slab left right spans
        foreach span $spans {
            lassign $span bottom top
            lappend regions [lmap value [list $left $bottom $right $top] {expr {double($value) / $unit}}]
        }
    }
    return $regions
}

# Group centres on a grid of at most the given pitch in each region, each
# centre in the middle of its own share of the region, with the sum of its
# column and line for the choice of kinds and the share's corners
proc spare_sites {regions pitch} {
    lassign $pitch pitch_x pitch_y
    set sites {}
    foreach region $regions {
        lassign $region x1 y1 x2 y2
        set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch_x - 1e-6)))}]
        set lines   [expr {max(1, int(ceil(($y2 - $y1) / $pitch_y - 1e-6)))}]
        set step_x  [expr {($x2 - $x1) / $columns}]
        set step_y  [expr {($y2 - $y1) / $lines}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                set left   [expr {$x1 + $column * $step_x}]
                set bottom [expr {$y1 + $line * $step_y}]
                lappend sites [list [expr {$left + $step_x / 2}] [expr {$bottom + $step_y / 2}] [expr {$column + $line}] \
                                   [list $left $bottom [expr {$left + $step_x}] [expr {$bottom + $step_y}]]]
            }
        }
    }
    return $sites
}

# A tie net of one group for an input that needs the given value, 0 or 1,
# or either. A tie cell serves at most fanout inputs, and a new one is made
# only when none of a fitting value has room.
proc spare_tie_net {ties_name prefix value location fanout} {
    upvar $ties_name ties
    foreach tie $ties {
        lassign $tie net tie_value loads
        if {($value eq "either" || $value == $tie_value) && $loads < $fanout} {
            set index [lsearch -exact $ties $tie]
            lset ties $index 2 [expr {$loads + 1}]
            return $net
        }
    }
    set block [ord::get_db_block]
    set value [expr {$value eq "either" ? 0 : $value}]
    set kind  [expr {$value ? "tiehi" : "tielo"}]
    set name  ${prefix}_${kind}_[llength $ties]
    set tie   [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$kind] $name]
    set net   [odb::dbNet_create $block ${name}_[expr {$value ? "high" : "low"}]]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lassign $location x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend ties [list $net $value 1]
    return $net
}

# One group of spares at a location, its flops first. A flop's clock and
# data are tied low and its reset high, so it holds 0. Every other input
# takes whichever tie of the group has room.
proc add_spare_group {index kinds location fanout} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set prefix spare_$index
    set here  [lmap value $location {expr {round($value * $unit)}}]
    set flops {}
    set gates {}
    foreach {master_name count} $kinds {
        if {[string match *df* $master_name]} {
            lappend flops $master_name $count
        } else {
            lappend gates $master_name $count
        }
    }
    set ties  {}
    set added {}
    foreach {master_name count} [concat $flops $gates] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "add_spare_group: no cell $master_name"
        }
        set short [string map {sg13g2_ {}} $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${short}_$copy]
            lassign $here x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch [$mterm getName] {
                    RESET_B { set value 1 }
                    CLK - D { set value 0 }
                    default { set value either }
                }
                [$inst findITerm [$mterm getName]] connect [spare_tie_net ties $prefix $value $here $fanout]
            }
            # The tree builder stops on a kept flop (ODB-0370), so flops
            # stay free
            if {![string match *df* $master_name]} {
                $inst setDoNotTouch 1
            }
            lappend added $inst
        }
    }
    foreach tie $ties {
        foreach iterm [[lindex $tie 0] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend added [$iterm getInst]
            }
        }
    }
    return $added
}

# Squares of 10 um that hold the centre of a logic cell
proc logic_squares {} {
    set block   [ord::get_db_block]
    set unit    [$block getDbUnitsPerMicron]
    set squares [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [cell_class $master] eq "fill" || ![$inst isPlaced] || [is_spare $inst]} {
            continue
        }
        lassign [inst_centre $inst] x y
        dict set squares [expr {int($x / $unit / 10.0)}],[expr {int($y / $unit / 10.0)}] 1
    }
    return $squares
}

proc holds_logic {squares box} {
    lassign $box x1 y1 x2 y2
    for {set x [expr {int($x1 / 10.0)}]} {$x <= int($x2 / 10.0)} {incr x} {
        for {set y [expr {int($y1 / 10.0)}]} {$y <= int($y2 / 10.0)} {incr y} {
            if {[dict exists $squares $x,$y]} {
                return 1
            }
        }
    }
    return 0
}

# Groups on the grid over the level's free rows, where the grid's share
# holds logic. Neighbours along a line or a column take the next kinds of
# the level's list. The shares left empty are kept for fill_spare_gaps.
# Returns the groups' instances.
proc insert_spares {pitch group_kinds fanout} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            error "insert_spares: [$inst getName] is there already"
        }
    }
    set squares [logic_squares]
    if {[dict size $squares] == 0} {
        error "insert_spares: no placed logic cells"
    }
    set groups {}
    set ::spare_empty_sites {}
    set index  0
    foreach site [spare_sites [spare_regions] $pitch] {
        lassign $site x y phase box
        if {![holds_logic $squares $box]} {
            lappend ::spare_empty_sites $site
            continue
        }
        set kinds [lindex $group_kinds [expr {$phase % [llength $group_kinds]}]]
        lappend groups [add_spare_group $index $kinds [list $x $y] $fanout]
        incr index
    }
    set ::spare_next_index $index
    return $groups
}

# On the legal placement, a logic cell that lies further than the limit
# from every group, such as a buffer at the edge of a share that held no
# logic, gets a group of the given kinds in the empty share nearest to it,
# until none is left or no empty share remains. The new groups still need
# legalizing. Returns their instances.
proc fill_spare_gaps {kinds fanout limit} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set centres {}
    dict for {index cells} [spare_groups] {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $cells {
            lassign [inst_centre $inst] x y
            set sum_x [expr {$sum_x + $x / $unit}]
            set sum_y [expr {$sum_y + $y / $unit}]
        }
        lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    }
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [cell_class $master] eq "fill" || [is_spare $inst]} {
            continue
        }
        lassign [inst_centre $inst] x y
        lappend logic [list [expr {$x / $unit}] [expr {$y / $unit}]]
    }
    set groups {}
    while {[llength $::spare_empty_sites] > 0} {
        set worst 0.0
        foreach point $logic {
            lassign $point x y
            set nearest inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set far $point
            }
        }
        if {$worst <= $limit} {
            break
        }
        lassign $far x y
        set best inf
        foreach site $::spare_empty_sites {
            set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
            if {$distance < $best} {
                set best $distance
                set chosen $site
            }
        }
        set ::spare_empty_sites [lsearch -all -inline -not -exact $::spare_empty_sites $chosen]
        lassign $chosen sx sy
        lappend groups [add_spare_group $::spare_next_index $kinds [list $sx $sy] $fanout]
        lappend centres [list $sx $sy]
        incr ::spare_next_index
    }
    return $groups
}

# Placed spares by group, from their names
proc spare_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
            dict lappend groups $index $inst
        }
    }
    return $groups
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Count by kind, area against the level's other cells and the largest
# distance from a logic cell to the centre of the nearest group. The stage
# stops when either is over its limit.
proc write_spare_report {file area_limit distance_limit} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]

    set groups [spare_groups]
    if {[dict size $groups] == 0} {
        error "write_spare_report: no spare cells in the block"
    }
    set centres {}
    dict for {index cells} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $cells {
            if {![$inst isPlaced]} {
                error "write_spare_report: [$inst getName] is not placed"
            }
            lassign [inst_centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list $index [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    }

    set spare_area 0.0
    set logic_area 0.0
    set logic_cells 0
    set worst 0.0
    set worst_cell ""
    set worst_group ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [cell_class $master] eq "fill"} {
            continue
        }
        if {[is_spare $inst]} {
            set name [$master getName]
            dict incr count $name
            set spare_area [expr {$spare_area + [master_area $master]}]
            continue
        }
        set logic_area [expr {$logic_area + [master_area $master]}]
        incr logic_cells
        lassign [inst_centre $inst] x y
        set nearest inf
        foreach centre $centres {
            lassign $centre index group_x group_y
            set distance [expr {hypot($x - $group_x, $y - $group_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set group $index
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
            set worst_group $group
        }
    }
    if {$logic_cells == 0} {
        error "write_spare_report: no logic cells in the block"
    }
    set worst [expr {$worst / $unit}]
    set share [expr {100.0 * $spare_area / $logic_area}]

    set report [open $file w]
    puts $report [format "%-24s %8s %12s" kind cells area_um2]
    foreach name [lsort [dict keys $count]] {
        set area [expr {[dict get $count $name] * [master_area [[ord::get_db] findMaster $name]]}]
        puts $report [format "%-24s %8d %12.1f" $name [dict get $count $name] $area]
    }
    puts $report [format "%-24s %8d %12.1f" "all spares" [tcl::mathop::+ {*}[dict values $count]] $spare_area]
    puts $report ""
    puts $report [format "%-40s %12d" "groups" [dict size $groups]]
    puts $report [format "%-40s %12.1f um2" "cell area of the level, spares aside" $logic_area]
    puts $report [format "%-40s %12.2f %%   limit %.2f %%" "spare area against it" $share $area_limit]
    puts $report [format "%-40s %12.1f um    limit %.1f um" "largest distance to a group" $worst $distance_limit]
    puts $report [format "%-40s %s, group %s" "  from" $worst_cell $worst_group]
    close $report

    set failed {}
    if {$share > $area_limit} {
        lappend failed [format "spare area %.2f%% over %.2f%%" $share $area_limit]
    }
    if {$worst > $distance_limit} {
        lappend failed [format "%s lies %.1f um from the nearest spare group, over %.1f um" $worst_cell $worst $distance_limit]
    }
    if {[llength $failed]} {
        error "write_spare_report: [join $failed {; }]"
    }
}
