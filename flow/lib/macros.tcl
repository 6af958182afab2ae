# ===========================================================================
# macros.tcl : macros found by master or data, and fences
# ===========================================================================

# Instances of one master, in the order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# The bit of an output bus that a pin reaches through a few cells, or -1
proc bus_bit_reached {iterm bus depth} {
    set nets [list [$iterm getNet]]
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[regexp "^$bus\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
                    return $bit
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return -1
}

# Macros keyed by the slice of an output bus that their read data reaches
proc macro_slots {master_name data_pin bus slice_width} {
    set slots {}
    foreach inst [instances_of $master_name] {
        set bit [bus_bit_reached [$inst findITerm $data_pin] $bus 3]
        if {$bit < 0} {
            error "macro_slots: [$inst getName] reaches no bit of $bus"
        }
        dict set slots [expr {$bit / $slice_width}] $inst
    }
    return $slots
}

# Cells of the module instance that holds a macro, the given number of
# levels up from it
proc module_cells {macro levels} {
    set path   [split [$macro getName] .]
    set prefix [join [lrange $path 0 end-$levels] .].
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Cells whose names match a pattern, with the cells of the same module that
# drive their inputs, the given number of levels back
proc cells_with_fan_in {pattern levels} {
    set block  [ord::get_db_block]
    set prefix [string range $pattern 0 [string last . $pattern]]
    set found  [dict create]
    set front  {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
            lappend front $inst
        }
    }
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
                    continue
                }
                set driver [net_driver [$iterm getNet]]
                if {$driver eq "" || [string match *dbBTerm* $driver]} {
                    continue
                }
                set cell [$driver getInst]
                set name [$cell getName]
                if {[string first $prefix $name] == 0 && ![dict exists $found $name] && ![[$cell getMaster] isBlock]} {
                    dict set found $name $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    dict values $found
}

# A fence that holds the cells given, and no others unless its type is
# INCLUSIVE
proc fence_cells {name box cells {type EXCLUSIVE}} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    lassign [lmap value $box {expr {round($value * $unit)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        $group addInst $cell
    }
}

# Repair buffers and tie cells join no group, and legalization would push
# them out of the fence where the placer or repair put them. Each cell that
# stands inside a fence without a group joins that fence.
# Exclusive fences admit other cells from now on, and keep their own
proc open_fences {} {
    set opened 0
    foreach region [[ord::get_db_block] getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            $region setRegionType INCLUSIVE
            incr opened
        }
    }
    return $opened
}

proc adopt_cells_in_fences {} {
    set block   [ord::get_db_block]
    set adopted 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
    }
    return $adopted
}

# A diode beside each block input that a cell of this level drives, and
# beside each cell input that a block drives. A net from a port straight to
# a block pin gets none: its wire is a few microns long.
proc protect_block_pins {blocks cell} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set master [$db findMaster $cell]
    set row    [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set count  0
    foreach inst $blocks {
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver eq "" || [string match *dbBTerm* $driver]} {
                    continue
                }
                # Beside the edge that the pin lies on
                set box [$iterm getBBox]
                if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
                    lappend places [list [$box xMin] [expr {[$outline yMin] - $row}]]
                } else {
                    lappend places [list [$box xMin] [$outline yMax]]
                }
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend places [[$load getInst] getLocation]
                    }
                }
            }
            # A net kept out of repair still takes its diode
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach place $places {
                set diode [odb::dbInst_create $block $master antenna_[incr count]]
                [$diode findITerm A] connect $net
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
            }
            $net setDoNotTouch $kept
        }
    }
    return $count
}

# A cell within reach of a fence, such as one at a macro's pin across the
# macro's halo from the fence of its channel, moves just inside the fence
# and joins it, so that legalizing keeps it there
proc join_nearby_fence {inst reach} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set reach [expr {round(($reach + 2.0) * $unit)}]
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
            set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
            if {abs($inside_x - $x) + abs($inside_y - $y) <= $reach} {
                $inst setLocation $inside_x $inside_y
                [lindex [$region getGroups] 0] addInst $inst
                return 1
            }
        }
    }
    return 0
}

# Cells whose output is over its load limit, on the parasitics at hand,
# take the next drive strength of the library, a buffer four times its
# own. The router's own repair left a few of them. Returns their number.
proc grow_overloaded_cells {report} {
    report_check_types -max_capacitance -violators > $report
    set grown 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name pin]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
            continue
        }
        set step [expr {[string match sg13g2_buf_* $master] ? 4 : 2}]
        set bigger ${family}_[expr {$strength * $step}]
        if {[[ord::get_db] findMaster $bigger] eq "NULL"} {
            set bigger ${family}_[expr {$strength * 2}]
        }
        if {[[ord::get_db] findMaster $bigger] ne "NULL"} {
            replace_cell $name $bigger
            puts "cell grown for its load: $name $master to $bigger"
            incr grown
        }
    }
    close $in
    return $grown
}

# Pins of a master's instances over a limit, on the parasitics at hand:
# inputs whose slew is over slew_limit and outputs whose net is over
# load_limit. Returns {iterm pin_name figure} for each.
proc macro_pins_over_limits {master_name slew_limit load_limit} {
    set pins {}
    foreach inst [instances_of $master_name] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isInputSignal]} {
                set figure [get_property $pin slew_max]
                set limit $slew_limit
            } elseif {[$iterm isOutputSignal]} {
                set figure [get_property [get_nets -of_objects $pin] capacitance]
                set limit $load_limit
            } else {
                continue
            }
            if {$figure > $limit} {
                lappend pins [list $iterm [get_full_name $pin] $figure]
            }
        }
    }
    return $pins
}

# A buffer at each macro pin that a routed repair left over its limit: ahead
# of an input whose slew is too slow, so that the long wire ends on a cell
# input, whose limit is higher, and after an output whose load is too large.
# Only the nets that change are routed again.
proc mend_macro_pins {master_name slew_limit load_limit cell macro_halo drc_file report} {
    set pins [macro_pins_over_limits $master_name $slew_limit $load_limit]
    foreach entry $pins {
        puts [format "macro pin over its limit: %s %.3f" [lindex $entry 1] [lindex $entry 2]]
    }
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    global_route -start_incremental
    foreach entry $pins {
        lassign $entry iterm name
        set box [$iterm getBBox]
        set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}] \
                          [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]]
        if {[$iterm isInputSignal]} {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
                            -buffer_name macro_input -net_name macro_input]
        } else {
            set buffer [insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -location $location \
                            -buffer_name macro_output -net_name macro_output]
        }
        join_nearby_fence [$block findInst [get_full_name $buffer]] $macro_halo
    }
    puts "cells grown for their load: [grow_overloaded_cells $report]"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_file
    return [llength $pins]
}
