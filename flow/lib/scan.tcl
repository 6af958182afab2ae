# ===========================================================================
# scan.tcl : scan flop swap by database edit
# ===========================================================================

# The scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
    if {[regexp {^sg13g2_(dfrbpq?)_([0-9]+)$} $master_name -> kind size]} {
        return sg13g2_s${kind}_$size
    }
    return ""
}

proc is_unswapped {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Area of the standard cells once every plain flop outside the patterns has
# become its scan twin
proc scan_cell_area {unswapped} {
    set db    [ord::get_db]
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne "" && ![$inst isDoNotTouch] && ![is_unswapped [$inst getName] $unswapped]} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# Each plain flop is rebuilt as its scan twin under the same name, with SCE
# on the scan enable and SCD on one tie-low net until the chains are
# stitched. swapMaster refuses masters with other pins, so the instance is
# made anew.
proc swap_scan_flops {scan_enable unswapped} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable_net [[$block findBTerm $scan_enable] getNet]
    set low_net    [odb::dbNet_create $block scan_data_low]
    set tie        [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie]
    [$tie findITerm L_LO] connect $low_net

    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        if {[$inst isDoNotTouch] || [is_unswapped $name $unswapped]} {
            incr kept
            continue
        }

        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $low_net
        incr swapped
    }

    puts "scan swap: $swapped flops swapped, $kept left plain"
    return $swapped
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# The tree that clocks a pin, found by tracing back through buffers,
# inverters and clock gates to a port or a cell named in trees. A falling
# edge counts as a tree of its own.
proc clock_tree_of {iterm trees} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[string match *dbBTerm* $driver]} {
            set root [$driver getName]
        } else {
            set inst [$driver getInst]
            set root [$inst getName]
            set master [[$inst getMaster] getName]
            if {![dict exists $trees $root]} {
                switch -glob $master {
                    sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet]; continue }
                    sg13g2_inv_*                   { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet]; continue }
                    sg13g2_*lgcp*                  { set net [[$inst findITerm CLK] getNet]; continue }
                }
            }
        }
        if {![dict exists $trees $root]} {
            error "clock_tree_of: [[$iterm getInst] getName] is clocked from $root, which is no known root"
        }
        set tree [dict get $trees $root]
        return [expr {$inverted ? "$tree/fall" : $tree}]
    }
    error "clock_tree_of: [[$iterm getInst] getName] has no clock"
}

# The clock gate that a clock pin sits behind, or nothing
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            sg13g2_*lgcp*                                 { return [$inst getName] }
            default                                       { return "" }
        }
    }
    return ""
}

# Scan flops by tree, in the order given, each tree's flops in bands of the
# given height and in alternate directions along the bands. With by_gate,
# the flops behind each clock gate follow each other, so that a chain leaves
# a gated branch of its tree once only.
proc scan_flop_order {trees tree_order band {by_gate 0}} {
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    foreach tree $tree_order {
        set flops($tree) {}
    }
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set tree [clock_tree_of [$inst findITerm CLK] $trees]
        if {![info exists flops($tree)]} {
            error "scan_flop_order: [$inst getName] is on tree $tree, which has no place in the order"
        }
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $unit))}]
        set along [expr {$row % 2 ? -$x : $x}]
        set gate [expr {$by_gate ? [clock_gate_of [$inst findITerm CLK]] : ""}]
        lappend flops($tree) [list $row $along $inst $gate]
    }
    set order {}
    foreach tree $tree_order {
        foreach entry [lsort -index 3 [lsort -integer -index 0 [lsort -integer -index 1 $flops($tree)]]] {
            lappend order [list flop $tree [lindex $entry 2]]
        }
    }
    return $order
}

# Neither a chain nor a tree's run within it may end on a synchronizer's
# first stage. At a chain's end the tester's data would go straight into a
# metastable stage, and a lockup latch after one counts as a second load.
# Such a flop changes place with the nearest flop before it in the same run
# that is no first stage.
proc keep_first_stages_off_tree_ends {chain first_stages} {
    set last [expr {[llength $chain] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set element [lindex $chain $index]
        if {[lindex $element 0] ne "flop" || ![is_unswapped [[lindex $element 2] getName] $first_stages]} {
            continue
        }
        set tree [lindex $element 1]
        if {$index < $last && [lindex $chain $index+1 1] eq $tree} {
            continue
        }
        set other [expr {$index - 1}]
        while {$other >= 0 && [lindex $chain $other 0] eq "flop" && [lindex $chain $other 1] eq $tree &&
               [is_unswapped [[lindex $chain $other 2] getName] $first_stages]} {
            incr other -1
        }
        if {$other < 0 || [lindex $chain $other 0] ne "flop" || [lindex $chain $other 1] ne $tree} {
            error "keep_first_stages_off_tree_ends: a run of first stages only on tree $tree"
        }
        lset chain $index [lindex $chain $other]
        lset chain $other $element
    }
    return $chain
}

# Flops of one tree nearest a port, none of them a first stage, taken out
# of the order to start and end the chains. Returns them and the rest.
proc take_chain_ends {order tree count port first_stages} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set candidates {}
    set index 0
    foreach element $order {
        set inst [lindex $element 2]
        if {[lindex $element 1] eq $tree && ![is_unswapped [$inst getName] $first_stages]} {
            lassign [$inst getLocation] x y
            lappend candidates [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $index]
        }
        incr index
    }
    if {[llength $candidates] < $count} {
        error "take_chain_ends: $count flops of $tree wanted, [llength $candidates] found"
    }
    set taken [lsort -integer [lmap entry [lrange [lsort -real -index 0 $candidates] 0 $count-1] {lindex $entry 1}]]
    set ends [lmap index $taken {lindex $order $index}]
    foreach index [lreverse $taken] {
        set order [lreplace $order $index $index]
    }
    return [list $ends $order]
}

proc split_evenly {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $total / $count}]
        set to   [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $from $to]
    }
    return $parts
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc reconnect {term net} {
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

# The scan output's old driver, a buffer of the RTL's tie-low, keeps the
# port's net name once the port moves to the chain, and the netlist would
# then show two drivers on scan_out. Drop it with its net when nothing else
# reads them.
proc drop_dangling_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            return
        }
    }
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            drop_dangling_driver $input
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Tie cells and nets that the stitching left without a load
proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set loaded 1
            }
        }
        if {!$loaded} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# A low-transparent latch after the last flop of one tree holds its bit
# through the high phase, so that a later tree can still take the old bit
proc add_lockup_latch {name data_net clock_net location} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $location x y

    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie   [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high  [odb::dbNet_create $block ${name}_reset_n]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    set q [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $q

    # A delay cell after the latch. The latch opens on the falling edge of
    # one tree and the next flop takes its bit on the rising edge of
    # another, and the trees' rise and fall delays differ by up to 0.1 ns
    # once the top's roots are in front of them. Flat timing missed hold
    # there by 0.05 ns at the fast corner without it.
    set delay [odb::dbInst_create $block [$db findMaster $::lockup_delay_cell] ${name}_delay]
    set out   [odb::dbNet_create $block ${name}_out]
    [$delay findITerm A] connect $q
    [$delay findITerm X] connect $out
    foreach cell [list $latch $tie $delay] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }

    # Repair took the delay cell out for setup at full rate and left the
    # hold miss that it was there for. The latch keeps out of repair too,
    # once the tree builder has moved its clock pin (keep_lockup_latches).
    $delay setDoNotTouch $::keep_lockup_cells
    return $out
}

proc keep_lockup_latches {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    return $kept
}

# Stitches each chain: elements are flops, {flop TREE INST}, or chains of a
# partition, {block TREE_IN TREE_OUT INST BIT}. A lockup latch goes wherever
# the tree changes. Returns, for each chain, its elements with the latches.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set stitched {}
    set index 0
    foreach chain $chains {
        set net [output_net [$block findBTerm "scan_in\[$index\]"] scan_in_$index]
        set tree ""
        set clock_net ""
        set lockups 0
        set listed {}
        foreach element $chain {
            set kind [lindex $element 0]
            set in_tree [lindex $element 1]
            # The latch stands by the element that it feeds. The wire ahead
            # of it has a whole period of its own tree, the one after it only
            # the time from that tree's fall to the next tree's rise.
            if {$tree ne "" && $in_tree ne $tree} {
                if {$kind eq "flop"} {
                    set location [[lindex $element 2] getLocation]
                } else {
                    set pin [[[lindex $element 3] findITerm "scan_in\[[lindex $element 4]\]"] getBBox]
                    set location [list [$pin xMin] [$pin yMin]]
                }
                set net [add_lockup_latch scan_lockup_${index}_$lockups $net $clock_net $location]
                lappend listed [list lockup $tree scan_lockup_${index}_$lockups]
                incr lockups
            }
            if {$kind eq "flop"} {
                set inst [lindex $element 2]
                reconnect [$inst findITerm SCD] $net
                set net [output_net [$inst findITerm Q] [$inst getName]_q]
                set tree $in_tree
                set clock_net [[$inst findITerm CLK] getNet]
                lappend listed [list flop $tree [$inst getName]]
            } else {
                lassign $element kind in_tree out_tree inst bit port_trees
                reconnect [$inst findITerm "scan_in\[$bit\]"] $net
                set net [output_net [$inst findITerm "scan_out\[$bit\]"] [$inst getName]_scan_out_$bit]
                set tree $out_tree
                set clock_net [[$inst findITerm [dict get $port_trees $out_tree]] getNet]
                lappend listed [list block "$in_tree $out_tree" "[$inst getName] $bit"]
            }
        }
        set port      [$block findBTerm "scan_out\[$index\]"]
        set tied_low  [$port getNet]
        reconnect $port $net
        drop_dangling_driver $tied_low
        lappend stitched $listed
        incr index
    }
    return $stitched
}

# Chain lists, a partition's chains spelled out flop by flop from its own
# list so that a shift test can follow every bit
proc write_scan_chains {file chains {partition_file ""}} {
    set inner {}
    if {$partition_file ne ""} {
        set inner [read_chain_lists $partition_file]
    }
    set out [open $file w]
    set index 0
    foreach chain $chains {
        set lines {}
        foreach element $chain {
            lassign $element kind tree name
            if {$kind eq "block"} {
                lassign $name inst bit
                foreach line [dict get $inner $bit] {
                    lassign $line inner_kind inner_tree inner_name
                    lappend lines [list $inner_kind $inner_tree $inst.$inner_name]
                }
            } else {
                lappend lines $element
            }
        }
        set flops [llength [lsearch -all -index 0 $lines flop]]
        puts $out "chain $index scan_in\[$index\] scan_out\[$index\] flops $flops"
        foreach line $lines {
            puts $out "  [join $line { }]"
        }
        incr index
    }
    close $out
}

proc read_chain_lists {file} {
    set lists {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^chain (\d+)} $line -> index]} {
            dict set lists $index {}
        } elseif {[regexp {^\s+(flop|lockup) (\S+) (\S+)$} $line -> kind tree name]} {
            dict lappend lists $index [list $kind $tree $name]
        }
    }
    close $in
    return $lists
}

# First and last tree of each chain of a partition
proc read_chain_ends {file} {
    set ends {}
    dict for {index elements} [read_chain_lists $file] {
        set trees [lmap element [lsearch -all -inline -index 0 $elements flop] {lindex $element 1}]
        dict set ends $index [list [lindex $trees 0] [lindex $trees end]]
    }
    return $ends
}
