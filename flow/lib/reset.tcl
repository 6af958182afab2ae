# ===========================================================================
# reset.tcl : balanced buffer trees on the domain resets
# ===========================================================================

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_plain_buffer {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Reset roots: nets behind which synthesis's buffers reach more than
# max_fanout asynchronous reset pins. Returns {root_net {sink_iterms} {buffers}}.
proc reset_roots {max_fanout} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        while {[set driver [net_driver_inst $net]] ne "" && [is_plain_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        }
        dict incr roots [$net getName]
    }

    set trees {}
    foreach {name count} $roots {
        if {$count <= $max_fanout} {
            continue
        }
        set root [$block findNet $name]
        set sinks {}
        set buffers {}
        set nets [list $root]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_plain_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
                    lappend buffers $inst
                    lappend nets [[$inst findITerm X] getNet]
                } else {
                    lappend sinks $iterm
                }
            }
        }
        lappend trees [list $root $sinks $buffers]
    }
    return $trees
}

# Cuts items {payload x y} into count groups of nearly equal size by
# halving along the longer side of their box
proc split_by_location {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set items  [lsort -integer -index $axis $items]

    set low_count [expr {$count / 2}]
    set split     [expr {int(ceil(double([llength $items]) * $low_count / $count))}]
    concat [split_by_location [lrange $items 0 $split-1] $low_count] \
           [split_by_location [lrange $items $split end] [expr {$count - $low_count}]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]
}

# The synchronizer flop behind an input, through at most three buffers
# that feed nothing else, with those buffers
proc synchronizer_behind {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set source [net_driver_inst $net]] ne "" && [llength $path] <= 3} {
        if {[[$source getMaster] isSequential]} {
            if {[regexp {\.(meta|sync)\$} [$source getName]]} {
                return [concat $path [list $source]]
            }
            return {}
        }
        if {![is_plain_buffer $source] || [llength [$net getITerms]] != 2} {
            return {}
        }
        lappend path $source
        set net [[$source findITerm A] getNet]
    }
    return {}
}

# Moves the cell that drives a root to the given point, with the
# synchronizer's two flops and the buffers between them
proc move_reset_source {root location} {
    set driver [net_driver_inst $root]
    if {$driver eq ""} {
        return {}
    }
    set moved [list $driver]
    set cells [list $driver]
    while {[llength $cells] > 0} {
        set cells [lassign $cells cell]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A0 A1 D}} {
                foreach found [synchronizer_behind $iterm] {
                    if {$found ni $moved} {
                        lappend moved $found
                        lappend cells $found
                    }
                }
            }
        }
    }
    lassign $location x y
    foreach cell $moved {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }

    # The bypass mux is a kit cell that synthesis keeps as written. Port
    # buffering must reach its raw input, and the input paths keep it
    # again once they are built.
    $driver setDoNotTouch 0
    return $moved
}

# Replaces synthesis's buffers on each domain reset by a tree of equal
# depth: leaves of at most max_fanout pins cut by location, a buffer at the
# middle of each group, and one buffer at the top beside the synchronizer,
# which moves to the middle of its loads. The tree and the root net keep
# out of repair, and the cell that drives the root too, once its input has
# its repeaters (build_reset_input_paths), so that no later change to the
# design can rebuild the reset as a chain or pad it for hold.
proc build_reset_trees {max_fanout leaf_cell inner_cell root_cell report} {
    set ::reset_sources {}
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set out   [open $report w]
    puts $out [format "%-28s %6s %9s %6s %7s %8s  %s" root sinks removed levels buffers fanout source]

    foreach tree [reset_roots $max_fanout] {
        lassign $tree root sinks buffers
        set root_name [$root getName]

        foreach buffer $buffers {
            set net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }

        set items {}
        foreach sink $sinks {
            $sink disconnect
            lappend items [concat [list $sink] [iterm_location $sink]]
        }
        set moved [move_reset_source $root [centroid $items]]

        set level 0
        set created 0
        set kept {}
        while {[llength $items] > 1 || $level == 0} {
            set groups [split_by_location $items [expr {int(ceil(double([llength $items]) / $max_fanout))}]]
            set cell [expr {$level == 0 ? $leaf_cell : ([llength $groups] == 1 ? $root_cell : $inner_cell)}]
            set next {}
            set index 0
            foreach group $groups {
                set name  ${root_name}_reset_${level}_$index
                set inst  [odb::dbInst_create $block [$db findMaster $cell] $name]
                set net   [odb::dbNet_create $block $name]
                [$inst findITerm X] connect $net
                foreach item $group {
                    set term [lindex $item 0]
                    $term connect $net
                }
                lassign [centroid $group] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend kept $inst $net
                lappend next [list [$inst findITerm A] $x $y]
                incr index
                incr created
            }
            set items $next
            incr level
        }
        [lindex $items 0 0] connect $root
        lappend kept $root
        foreach object $kept {
            $object setDoNotTouch 1
        }

        puts $out [format "%-28s %6d %9d %6d %7d %8d  %s" $root_name [llength $sinks] [llength $buffers] \
                       $level $created $max_fanout [join [lmap cell $moved {$cell getName}]]]
        lappend ::reset_sources [lmap cell $moved {$cell getName}]
    }
    close $out
}

# The port behind a net and any buffers ahead of it, or nothing
proc source_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver_inst $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The raw reset reaches a moved synchronizer through repeaters at most
# spacing apart on the line from its driver, kept out of repair like the
# tree. Only the synchronizer's own pins move to the repeaters, so other
# loads of the net, such as a partition's pin at the top, stay where they
# are. Returns the number of repeaters.
proc build_reset_input_paths {spacing cell} {
    set block   [ord::get_db_block]
    set unit    [$block getDbUnitsPerMicron]
    set created 0
    set kept    {}
    foreach names $::reset_sources {
        set cells [lmap name $names {$block findInst $name}]
        set mux   [lindex $cells 0]
        set pin   [$mux findITerm A1]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set select [$mux findITerm S]
        if {$select eq "NULL" || [source_port [$select getNet]] ne "test_mode"} {
            continue
        }
        set net    [$pin getNet]
        set driver [net_driver_inst $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 0} {
                continue
            }
            set box [[lindex $bterms 0] getBBox]
            set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    set from [iterm_location $iterm]
                }
            }
        }

        # Synthesis may drive the flops' reset pins through buffers of
        # their own, so every pin of the synchronizer behind the same port
        # moves to the repeaters
        set port  [source_port $net]
        set loads {}
        foreach moved $cells {
            foreach iterm [$moved getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A1 RESET_B} &&
                    [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] eq $port} {
                    lappend loads $iterm
                }
            }
        }
        set to [iterm_location $pin]
        lassign $from x0 y0
        lassign $to x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]
        set count    [expr {int(floor($distance / $spacing))}]

        set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        for {set index $count} {$index >= 1} {incr index -1} {
            set share [expr {double($index) / ($count + 1)}]
            set location [list [expr {($x0 + ($x1 - $x0) * $share) / $unit}] [expr {($y0 + ($y1 - $y0) * $share) / $unit}]]
            set name [$mux getName]_reset_input_$index
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                            -buffer_name $name -net_name $name -load_pins_on_diff_nets]
            set inst [$block findInst [get_full_name $buffer]]
            lappend kept $inst [[$inst findITerm X] getNet]
            set pins [get_pins "[$inst getName]/A"]
            incr created
        }
    }
    foreach names $::reset_sources {
        lappend kept [$block findInst [lindex $names 0]]
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    return $created
}

# Every reset pin's path from its root, buffer by buffer, and each tree's
# depth and size. Two layouts whose reset paths are the same write the same
# path file.
proc write_reset_paths {trees_report paths_file summary_file} {
    set block [ord::get_db_block]
    set roots {}
    set in [open $trees_report]
    gets $in
    while {[gets $in line] >= 0} {
        lappend roots [lindex $line 0]
    }
    close $in

    set paths   [open $paths_file w]
    set summary [open $summary_file w]
    puts $summary [format "%-28s %6s %7s %9s %9s" root sinks buffers min_depth max_depth]
    foreach name $roots {
        set root [$block findNet $name]
        if {$root eq "NULL"} {
            error "write_reset_paths: reset root $name is gone"
        }
        set lines {}
        set buffers 0
        set depths {}
        set queue [list [list $root {}]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue entry]
            lassign $entry net path
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    incr buffers
                    lappend queue [list [[$inst findITerm X] getNet] [concat $path [list [$inst getName]]]]
                } else {
                    lappend lines "$name [$inst getName]/[[$iterm getMTerm] getName] [llength $path] [join $path ,]"
                    lappend depths [llength $path]
                }
            }
        }
        foreach line [lsort $lines] {
            puts $paths $line
        }
        puts $summary [format "%-28s %6d %7d %9d %9d" $name [llength $depths] $buffers \
                           [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    }
    close $paths
    close $summary
}
