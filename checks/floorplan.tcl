# ===========================================================================
# floorplan.tcl : placed level held to the floorplan and scan plan
# ===========================================================================

set design $::env(DESIGN)
set layout $::env(LAYOUT)
source flow/$design/setup.tcl

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

set plan_utilization      0.52
set utilization_tolerance 0.02
set chain_count           8
set channel_limit         40.0
set top_layers            {link_pair Metal5 daq_top TopMetal1}
set partition_order       {u_pair0 u_pair1 u_pair2 u_pair3}

# Flops of the glitch-free muxes run on the mux input clocks and stay out of
# the chains
set mux_registers [dict create link_pair {} daq_top {u_word_mux.* u_core_mux.*}]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set failures 0

# Items that the project lists as misses, with their reasons
set listed_misses [dict create]
set misses_file [open checks/listed_misses.txt]
foreach line [split [read $misses_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -inline -all {\S+(?: \S+)*} $line]
    if {[llength $fields] < 4} {
        error "checks/listed_misses.txt: line not understood: $line"
    }
    lassign $fields check level name reason
    if {$check eq "floorplan" && $level eq $design} {
        dict set listed_misses $name $reason
    }
}
close $misses_file

proc item {name figure status} {
    global report failures listed_misses
    if {$status eq "FAIL" && [dict exists $listed_misses $name]} {
        set status "MISS (listed: [dict get $listed_misses $name])"
    }
    set line [format "%-38s %-52s %s" $name $figure $status]
    puts $report $line
    puts $line
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc verdict {condition} {
    expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}
}

# Every item runs even when one before it stops on an error, which then
# counts as a failure of that item
proc run_item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name "not evaluated: [lindex [split $message \n] 0]" FAIL
    }
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
if {[string match *.def $layout]} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global unit
    expr {double($value) / $unit}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Area of the union of boxes, clipped to a window
proc union_area {boxes window} {
    lassign $window wx1 wy1 wx2 wy2
    set clipped {}
    set xs [list $wx1 $wx2]
    set ys [list $wy1 $wy2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $wx1)}]
        set y1 [expr {max($y1, $wy1)}]
        set x2 [expr {min($x2, $wx2)}]
        set y2 [expr {min($y2, $wy2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [lindex $xs $i]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [lindex $ys $j]
            foreach box $clipped {
                lassign $box x1 y1 x2 y2
                if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
                    set area [expr {$area + double([lindex $xs $i+1] - $cx) * ([lindex $ys $j+1] - $cy)}]
                    break
                }
            }
        }
    }
    return $area
}

# Edge of the die that a pin sits on, or none
proc pin_edge {bterm} {
    global die
    if {[llength [$bterm getBPins]] == 0} {
        return unplaced
    }
    lassign [box_of $bterm] x1 y1 x2 y2
    if {$y2 == [$die yMax]} { return north }
    if {$y1 == [$die yMin]} { return south }
    if {$x1 == [$die xMin]} { return west }
    if {$x2 == [$die xMax]} { return east }
    return none
}

proc pin_centre {bterm} {
    lassign [box_of $bterm] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins of a list that are missing or off the edge given
proc pins_off_edge {names edge} {
    global block
    set off {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [pin_edge $bterm] ne $edge} {
            lappend off $name
        }
    }
    return $off
}

proc pin_side_item {label names edge} {
    set off [pins_off_edge $names $edge]
    set total [llength $names]
    set figure "[expr {$total - [llength $off]}] of $total on $edge"
    if {[llength $off] > 0} {
        append figure ", first off: [lindex $off 0]"
    }
    item $label $figure [verdict {[llength $off] == 0}]
}

# Names of a list whose pins do not run strictly west to east
proc out_of_order {names} {
    global block
    set previous ""
    set wrong {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend wrong $name
            continue
        }
        set x [lindex [pin_centre $bterm] 0]
        if {$previous ne "" && $x <= $previous} {
            lappend wrong $name
        }
        set previous $x
    }
    return $wrong
}

set sram_master $::env(SRAM)
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
    } elseif {[$master isBlock]} {
        lappend partitions $inst
    }
}
set halo [expr {round($sram_halo * $unit)}]

set routed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Floorplan check of $design on [file tail $layout]"
puts "Floorplan check of $design on [file tail $layout]"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

if {$design eq "link_pair"} {
    run_item "utilization setting" {
        item "utilization setting" [format "%.2f (plan %.2f)" $start_utilization $plan_utilization] \
            [verdict {abs($start_utilization - $plan_utilization) < 1e-9}]
    }

    run_item "utilization, floorplan report" {
        set figure ""
        set floorplan [open $::env(FLOORPLAN_REPORT)]
        foreach line [split [read $floorplan] \n] {
            regexp {utilization of the rows\s+([0-9.]+)} $line -> figure
        }
        close $floorplan
        if {$figure eq ""} {
            error "no utilization line in $::env(FLOORPLAN_REPORT)"
        }
        item "utilization, floorplan report" \
            [format "%.3f (plan %.2f +/- %.2f)" $figure $plan_utilization $utilization_tolerance] \
            [verdict {abs($figure - $plan_utilization) <= $utilization_tolerance + 1e-9}]
    }

    # The designed reset trees, port buffers and repairs of the placed
    # layout have left the starting figure behind, so it is taken from the
    # scan netlist as the floorplan leaves it (utilization.tcl)
    run_item "utilization, scan netlist" {
        set figure ""
        set start [open $::env(START_REPORT)]
        foreach line [split [read $start] \n] {
            regexp {^starting utilization, scan netlist\s+([0-9.]+)} $line -> figure
        }
        close $start
        if {$figure eq ""} {
            error "no scan netlist line in $::env(START_REPORT)"
        }
        item "utilization, scan netlist" \
            [format "%.3f (plan %.2f +/- %.2f)" $figure $plan_utilization $utilization_tolerance] \
            [verdict {abs($figure - $plan_utilization) <= $utilization_tolerance + 1e-9}]
    }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

run_item "cells inside SRAM halos" {
    if {[llength $srams] == 0} {
        error "no $sram_master in the layout"
    }
    set keep_outs [lmap sram $srams {grow [box_of $sram] $halo}]
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [box_of $inst]
        foreach keep_out $keep_outs {
            if {[overlaps $box $keep_out]} {
                lappend inside [$inst getName]
                break
            }
        }
    }
    set figure "[llength $inside] cells, halo $sram_halo um, [llength $srams] SRAMs"
    if {[llength $inside] > 0} {
        append figure ", first [lindex $inside 0]"
    }
    item "cells inside SRAM halos" $figure [verdict {[llength $inside] == 0}]
}

# ---------------------------------------------------------------------------
# Pins and macros of the partition
# ---------------------------------------------------------------------------

# The partition's PHY pins in PHY order, link a to the west
set phy_pins {}
foreach low {0 1} {
    lappend phy_pins {*}[bus_bits phy_rx_data [expr {32 * $low}] [expr {32 * $low + 31}]]
    lappend phy_pins "phy_bitslip\[$low\]"
    lappend phy_pins {*}[bus_bits phy_tx_data [expr {32 * $low}] [expr {32 * $low + 31}]]
}

if {$design eq "link_pair"} {
    run_item "PHY pins on the north edge" {
        pin_side_item "PHY pins on the north edge" $phy_pins north
    }

    run_item "PHY pins in PHY order" {
        set wrong [out_of_order $phy_pins]
        set figure "[expr {[llength $phy_pins] - [llength $wrong]}] of [llength $phy_pins] in order, link a west"
        if {[llength $wrong] > 0} {
            append figure ", first out: [lindex $wrong 0]"
        }
        item "PHY pins in PHY order" $figure [verdict {[llength $wrong] == 0}]
    }

    run_item "rd_data on the south edge" {
        pin_side_item "rd_data on the south edge" [bus_bits rd_data 0 255] south
    }

    run_item "ring_in on the west edge" {
        pin_side_item "ring_in on the west edge" [concat [bus_bits ring_in_data 0 7] ring_in_valid] west
    }

    run_item "ring_out on the east edge" {
        pin_side_item "ring_out on the east edge" [concat [bus_bits ring_out_data 0 7] ring_out_valid] east
    }

    run_item "south pins under the SRAM column" {
        if {[llength $srams] == 0} {
            error "no $sram_master in the layout"
        }
        set column_from [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
        set column_to   [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
        set under   {}
        set nearest inf
        foreach bterm [$block getBTerms] {
            if {[pin_edge $bterm] ne "south"} {
                continue
            }
            set x [lindex [pin_centre $bterm] 0]
            if {$x >= $column_from && $x <= $column_to} {
                lappend under [$bterm getName]
            } else {
                set nearest [expr {min($nearest, abs($x - $column_from), abs($x - $column_to))}]
            }
        }
        set figure [format "%d in x %.2f to %.2f um" [llength $under] [um $column_from] [um $column_to]]
        if {[llength $under] > 0} {
            append figure ", first [lindex $under 0]"
        } elseif {$nearest ne "inf"} {
            append figure [format ", nearest %.2f um" [um $nearest]]
        }
        item "south pins under the SRAM column" $figure [verdict {[llength $under] == 0}]
    }

    run_item "SRAM orientation, north to south" {
        set column [lsort -integer -decreasing -index 0 \
                        [lmap sram $srams {list [[$sram getBBox] yMin] [$sram getOrient]}]]
        set orientations [lmap entry $column {lindex $entry 1}]
        item "SRAM orientation, north to south" "[join $orientations { }] (plan R0 MX R0 MX)" \
            [verdict {$orientations eq {R0 MX R0 MX}}]
    }

    run_item "lowest SRAM on the core south edge" {
        set lowest [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
        item "lowest SRAM on the core south edge" [format "%.2f um above the core edge" [um [expr {$lowest - [$core yMin]}]]] \
            [verdict {$lowest == [$core yMin]}]
    }
}

# ---------------------------------------------------------------------------
# Pins, macros and partitions of the top
# ---------------------------------------------------------------------------

if {$design eq "daq_top"} {
    # Each port sits over the partition pin that it meets, and the ports
    # over one partition run west to east in that partition's PHY order
    run_item "PHY pins over their partitions" {
        set ports 0
        set wrong {}
        set order {}
        foreach bterm [$block getBTerms] {
            if {![string match phy_* [$bterm getName]]} {
                continue
            }
            incr ports
            set x [lindex [pin_centre $bterm] 0]
            set over ""
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {$inst in $partitions && $x >= [[$inst getBBox] xMin] && $x <= [[$inst getBBox] xMax]} {
                    set over $iterm
                }
            }
            if {$over eq "" || [pin_edge $bterm] ne "north"} {
                lappend wrong [$bterm getName]
            } else {
                dict lappend order [[$over getInst] getName] [list $x [[$over getMTerm] getName]]
            }
        }
        dict for {partition pins} $order {
            set names [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
            if {$names ne $phy_pins} {
                lappend wrong "$partition out of PHY order"
            }
        }
        set figure "[expr {$ports - [llength $wrong]}] of $ports north over their partition, in PHY order"
        if {[llength $wrong] > 0} {
            append figure ", first off: [lindex $wrong 0]"
        }
        item "PHY pins over their partitions" $figure [verdict {$ports > 0 && [llength $wrong] == 0}]
    }

    run_item "readout on the south edge" {
        pin_side_item "readout on the south edge" \
            [concat [bus_bits ro_data 0 63] ro_valid ro_last ro_ready ro_rate_half] south
    }

    run_item "clocks, control and test on the south" {
        pin_side_item "clocks, control and test on the south" \
            [concat clk_160 clk_120 clk_80 ring_clk test_clk rate_half rst_word_n rst_core_n rst_tx_n \
                 rst_ring_n test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]] south
    }

    run_item "fast commands on the west edge" {
        pin_side_item "fast commands on the west edge" [concat [bus_bits fc_data 0 15] fc_strobe fc_busy] west
    }

    run_item "ring_in on the west edge" {
        pin_side_item "ring_in on the west edge" [concat [bus_bits ring_in_data 0 7] ring_in_valid] west
    }

    run_item "ring_out on the east edge" {
        pin_side_item "ring_out on the east edge" [concat [bus_bits ring_out_data 0 7] ring_out_valid] east
    }

    run_item "derandomizer SRAMs, pins north" {
        if {[llength $srams] == 0} {
            error "no $sram_master in the layout"
        }
        set figures {}
        set ok 1
        foreach entry [lsort -integer -index 0 [lmap sram $srams {list [[$sram getBBox] xMin] $sram}]] {
            set sram [lindex $entry 1]
            set offset [expr {[[$sram getBBox] yMin] - [$core yMin]}]
            lappend figures [format "%s %.2f um" [$sram getOrient] [um $offset]]
            if {[$sram getOrient] ne "MX" || $offset != 0} {
                set ok 0
            }
        }
        item "derandomizer SRAMs, pins north" "[join $figures {, }] above the core edge" [verdict $ok]
    }

    # The partitions are held to the die edge, with only the strip of rows
    # for the PHY ports' buffers and one row of margin above them
    run_item "partitions in a row, north edge" {
        if {[llength $partitions] != [llength $partition_order]} {
            error "[llength $partitions] partitions, [llength $partition_order] planned"
        }
        set row [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] [$inst getName]}]]
        set names [lmap entry $row {lindex $entry 1}]
        set furthest 0
        foreach inst $partitions {
            set furthest [expr {max($furthest, [$die yMax] - [[$inst getBBox] yMax])}]
        }
        item "partitions in a row, north edge" [format "%s, %.2f um below the die edge" [join $names { }] [um $furthest]] \
            [verdict {$names eq $partition_order && [um $furthest] <= ($port_strip_rows + 1) * $row_height + 1e-6}]
    }

    run_item "channels between partitions" {
        set row [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
        set widest 0
        for {set index 1} {$index < [llength $row]} {incr index} {
            set widest [expr {max($widest, [lindex $row $index 0] - [lindex $row $index-1 1])}]
        }
        item "channels between partitions" [format "widest %.2f um (limit %.1f um)" [um $widest] $channel_limit] \
            [verdict {[llength $row] > 1 && [um $widest] < $channel_limit}]
    }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

proc is_flop {master_name} {
    regexp {^sg13g2_s?df} $master_name
}

proc is_scan_flop {master_name} {
    regexp {^sg13g2_sdf} $master_name
}

# Input pin of a cell that only passes a scan signal on, or nothing
proc passing_pin {master_name} {
    switch -glob $master_name {
        sg13g2_buf_*    { return A }
        sg13g2_dlygate* { return A }
        sg13g2_inv_*    { return A }
        sg13g2_dl*      { return D }
        default         { return "" }
    }
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# The port that drives a net through buffers and pairs of inverters, or
# nothing
proc source_port {net} {
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        lassign [net_driver $net] kind object
        if {$kind eq "port"} {
            return [expr {$inverted ? "" : [$object getName]}]
        }
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$object getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* { }
            sg13g2_inv_* { set inverted [expr {!$inverted}] }
            default      { return "" }
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set allowed [dict get $mux_registers $design]
set plain_flops {}
set scan_flops  {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_scan_flop $master_name]} {
        lappend scan_flops $inst
    } elseif {[string match spare_* [$inst getName]] && [is_flop $master_name]} {
        # Spare flops join no chain until a change wires them in
        incr spare_flops
    } elseif {[is_flop $master_name]} {
        set excused 0
        foreach pattern $allowed {
            if {[string match $pattern [$inst getName]]} {
                set excused 1
            }
        }
        if {!$excused} {
            lappend plain_flops [$inst getName]
        }
    }
}

run_item "flops without scan" {
    set figure "[llength $plain_flops] plain of [expr {[llength $plain_flops] + [llength $scan_flops]}] flops"
    if {[llength $allowed] > 0} {
        append figure ", mux controls aside"
    }
    if {$spare_flops > 0} {
        append figure ", $spare_flops spares aside"
    }
    if {[llength $plain_flops] > 0} {
        append figure ", first [lindex $plain_flops 0]"
    }
    item "flops without scan" $figure [verdict {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}]
}

run_item "scan enable on scan_en" {
    set astray {}
    foreach inst $scan_flops {
        if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            lappend astray [$inst getName]
        }
    }
    set figure "[expr {[llength $scan_flops] - [llength $astray]}] of [llength $scan_flops] scan flops"
    if {[llength $astray] > 0} {
        append figure ", first astray [lindex $astray 0]"
    }
    item "scan enable on scan_en" $figure [verdict {[llength $astray] == 0}]
}

# A chain is followed back from its scan_out port through scan data pins,
# buffers, lockup latches and the partitions' own chains. The result is the
# port or cell where it starts, its elements from the last to the first, and
# what stopped it.
proc trace_chain {index} {
    global block
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} {
        return [list "" {} "no port scan_out\[$index\]"]
    }
    set net [$bterm getNet]
    set elements {}
    for {set step 0} {$step < 1000000} {incr step} {
        lassign [net_driver $net] kind object
        if {$kind eq "port"} {
            return [list [$object getName] $elements ""]
        }
        if {$kind ne "pin"} {
            return [list "" $elements "undriven net [$net getName]"]
        }
        set inst   [$object getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$object getMTerm] getName]
        if {[is_scan_flop $master]} {
            lappend elements [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_tie* $master]} {
            return [list $master $elements ""]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> bit]} {
            lappend elements "[$inst getName]/$pin"
            set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
        } elseif {[passing_pin $master] ne ""} {
            set net [[$inst findITerm [passing_pin $master]] getNet]
        } else {
            return [list "" $elements "logic [$inst getName] ($master)"]
        }
    }
    return [list "" $elements "no start within the step limit"]
}

set chains {}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace_chain $index]
    lappend chains $chain
    lassign $chain start elements stop
    if {[llength $elements] > 0 || [string match scan_in* $start] || $stop ne ""} {
        set stitched 1
    }
}

if {!$stitched} {
    item "scan chains" "not stitched, every scan_out tied" N/A
    item "chain ends" "not stitched" N/A
} else {
    run_item "scan chains" {
        set wrong {}
        set lengths {}
        set on_chains 0
        for {set index 0} {$index < $chain_count} {incr index} {
            lassign [lindex $chains $index] start elements stop
            set flops [llength [lsearch -all -inline -not -glob $elements */scan_out*]]
            lappend lengths $flops
            incr on_chains $flops
            if {$start ne "scan_in\[$index\]"} {
                lappend wrong [expr {$stop ne "" ? "scan_out\[$index\] from $stop" : "scan_out\[$index\] from '$start'"}]
            }
            if {$design eq "daq_top"} {
                set hops [lmap element [lsearch -all -inline -glob $elements */scan_out*] {lindex [split $element /] 0}]
                if {$hops ne [lreverse $partition_order]} {
                    lappend wrong "scan_out\[$index\] passes [join [lreverse $hops] { }]"
                }
            }
        }
        if {$on_chains != [llength $scan_flops]} {
            lappend wrong "[expr {[llength $scan_flops] - $on_chains}] scan flops off the chains"
        }
        set figure "$chain_count chains of [join $lengths /] flops"
        if {[llength $wrong] > 0} {
            append figure ", [lindex $wrong 0]"
        }
        item "scan chains" $figure [verdict {[llength $wrong] == 0}]
    }

    run_item "chain ends" {
        set first_stages {}
        foreach chain $chains {
            set last [lindex $chain 1 0]
            if {[regexp {\.meta(\$|$)} $last]} {
                lappend first_stages $last
            }
        }
        set figure "[llength $first_stages] of $chain_count end on a synchronizer's first stage"
        if {[llength $first_stages] > 0} {
            append figure ", [lindex $first_stages 0]"
        }
        item "chain ends" $figure [verdict {[llength $first_stages] == 0}]
    }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set top_layer [dict get $top_layers $design]

run_item "top routing layer setting" {
    set setting [lindex [split $signal_layers -] end]
    item "top routing layer setting" "$signal_layers (plan up to $top_layer)" [verdict {$setting eq $top_layer}]
}

run_item "signal wires above $top_layer" {
    set limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set above   {}
    set decoder [odb::dbWireDecoder]
    foreach net $routed_nets {
        $decoder begin [$net getWire]
        set highest 0
        for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set highest [expr {max($highest, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
            }
        }
        if {$highest > $limit} {
            lappend above [$net getName]
        }
    }
    if {[llength $routed_nets] == 0} {
        item "signal wires above $top_layer" "not routed" N/A
    } else {
        set figure "[llength $above] of [llength $routed_nets] routed nets"
        if {[llength $above] > 0} {
            append figure ", first [lindex $above 0]"
        }
        item "signal wires above $top_layer" $figure [verdict {[llength $above] == 0}]
    }
}

close $report
exit [expr {$failures > 0}]
