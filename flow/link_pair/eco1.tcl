# ===========================================================================
# eco1.tcl : release 1.2 change on the routed link_pair
# ===========================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START)
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
source $::env(ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set report [open $build/eco1.rpt w]

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

# Every cell of the start stays where it is. Fill is taken out for the
# placement of the new cells and put back where they left it free.
set start_names [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start_names [$inst getName] 1
    }
}
remove_fillers
global_route -start_incremental

# Registers by the name that synthesis gave them, without its suffix. The
# database escapes the brackets of a name that is not a bus.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

set registers [dict create]
foreach inst [$block getInsts] {
    dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
}

proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: register $name is not in the routed database"
    }
    dict get $::registers $name
}

set touched_nets [dict create]
set leaf_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

# Net of a cone reference: a register output, a new net of the cone or a
# port
proc cone_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        leaf {
            lassign $reference - - name pin
            set inst [register_inst $name]
            set net [output_net [$inst findITerm $pin] [database_name ${name}_$pin]]
            dict set ::leaf_nets [$net getName] $net
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        default {
            error "eco1: cone reference $reference is not handled"
        }
    }
    touch $net
    return $net
}

# ---------------------------------------------------------------------------
# New registers and cone cells
# ---------------------------------------------------------------------------

set new_cells {}
foreach register $eco_registers {
    lassign $register name master instance_name
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco1: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [database_name $instance_name]]
    dict set registers $name $inst
    lappend new_cells $inst
}

foreach cell $eco_cells {
    lassign $cell name master source connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
    lappend new_cells $inst
    puts $report [format "cell      %-16s %-18s for %s" $name $master $source]
}

foreach register $eco_registers {
    lassign $register name master instance_name connections
    set inst [register_inst $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
    puts $report [format "register  %-40s %s" $instance_name [[$inst getMaster] getName]]
}

# Changed inputs of kept registers, whose old cone is swept once unloaded
set old_nets {}
foreach target $eco_targets {
    lassign $target name pin reference
    set iterm [[register_inst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net $reference]
    puts $report [format "input     %-40s %s" "$name/$pin" [lindex $reference 1]]
}

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
while {[llength $old_nets] > 0} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[has_load $net]} {
        touch $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend old_nets [$input getNet]
            }
        }
        lappend removed_cells [$inst getName]
        puts $report [format "removed   %-40s %s" [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean place of the placed cells that it
# connects to, which the rounds carry over to cells that connect only to
# new ones
set placed [dict create]
foreach inst $new_cells {
    dict set placed [$inst getName] 0
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            # A net of the start counts by its driver alone, whose loads may
            # lie anywhere in the link
            if {[string match eco1_net_* [$net getName]]} {
                set others [$net getITerms]
            } else {
                set driver [net_driver $net]
                set others [expr {$driver ne "" && ![catch {$driver getInst}] ? [list $driver] : {}}]
            }
            foreach other $others {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $placed $name] && ![dict get $placed $name]} {
                    continue
                }
                lassign [inst_centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}

foreach inst $new_cells {
    lassign [inst_centre $inst] x y
    puts $report [format "start     %-40s %10.2f %10.2f" [$inst getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# The new cells join no fence, and an exclusive fence would keep them out
# of their own link's channel
puts $report "fences opened to other cells: [open_fences]"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
    }
}

proc place_new_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells

# A net of the start that new cells load from afar gets a buffer by its
# driver, which takes those loads, so that a register on a critical path
# keeps the load that it was timed with. The link channels are full, and
# the nearest free sites can lie hundreds of microns from the logic.
set tap_distance [expr {50 * $unit}]
set taps 0
foreach name [lsort [dict keys $leaf_nets]] {
    set net [dict get $leaf_nets $name]
    set driver [net_driver $net]
    if {$driver eq "" || [catch {$driver getInst} driver_inst] || [lsearch -exact $new_cells $driver_inst] >= 0} {
        continue
    }
    lassign [inst_centre $driver_inst] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [lsearch -exact $new_cells $load] >= 0} {
            lassign [inst_centre $load] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_distance} {
                lappend far $iterm
            }
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco1_tap_$taps]
    set tap_net [odb::dbNet_create $block eco1_tap_${taps}_net]
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $tap_net
    }
    $tap setLocation {*}[$driver_inst getLocation]
    $tap setPlacementStatus PLACED
    lappend new_cells $tap
    touch $tap_net
    puts $report [format "tap       %-40s %d loads" $name [llength $far]]
    incr taps
}
place_new_cells

foreach inst $new_cells {
    lassign [inst_centre $inst] x y
    puts $report [format "placed    %-40s %10.2f %10.2f" [$inst getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# ---------------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ---------------------------------------------------------------------------

# The nearest net among those that clock or reset the registers which
# share the pin in the new netlist, with room for one more load under the
# fanout limit. Nets that an earlier register of the change was given
# count too.
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc nearest_net {inst nets} {
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $::eco_max_fanout} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [catch {$driver getInst} driver_inst]} {
            continue
        }
        lassign [inst_centre $driver_inst] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc sibling_nets {pin siblings} {
    set nets [dict create]
    foreach sibling $siblings {
        if {[dict exists $::registers $sibling]} {
            set net [[[dict get $::registers $sibling] findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}

# Where every branch of a reset tree is full, a new leaf buffer of the
# tree's own kind takes the registers, fed from the nearest net one level
# up that has room
proc new_leaf {inst pin branches} {
    set inputs [dict create]
    set master ""
    foreach net $branches {
        set driver [net_driver $net]
        if {$driver eq "" || [catch {$driver getInst} driver_inst]} {
            continue
        }
        set input [$driver_inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            dict set inputs [[$input getNet] getName] [$input getNet]
            set master [$driver_inst getMaster]
        }
    }
    set feed [nearest_net $inst [dict values $inputs]]
    if {$feed eq "" || $master eq ""} {
        error "eco1: no branch with room for [$inst getName]/$pin"
    }
    set index [llength $::new_leaves]
    set buffer [odb::dbInst_create $::block $master eco1_${pin}_leaf_$index]
    set net [odb::dbNet_create $::block eco1_${pin}_leaf_${index}_net]
    connect_kept $buffer A $feed
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    lappend ::new_leaves $net
    touch $feed
    return $net
}

# Reset nets are kept from repair. A new load joins one by hand.
proc connect_kept {inst pin net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $kept
}

# A register takes the nearest clock branch with room. Every reset branch
# of the tree is full or far, so the registers of each link share a new
# reset leaf.
set eco_max_fanout 8
set new_leaves {}
foreach register $eco_registers {
    lassign $register name master instance_name connections siblings
    set inst [register_inst $name]
    foreach {pin names} $siblings {
        set branches [sibling_nets $pin $names]
        if {$pin eq "RESET_B"} {
            set net [nearest_net $inst $new_leaves]
            if {$net ne ""} {
                lassign [inst_centre [[net_driver $net] getInst]] leaf_x leaf_y
                lassign [inst_centre $inst] x y
                if {abs($leaf_x - $x) + abs($leaf_y - $y) > 100 * $unit} {
                    set net ""
                }
            }
            if {$net eq ""} {
                set net [new_leaf $inst $pin $branches]
            }
        } else {
            set net [nearest_net $inst $branches]
        }
        if {$net eq ""} {
            error "eco1: no $pin branch with room for $instance_name"
        }
        connect_kept $inst $pin $net
        touch $net
        puts $report [format "branch    %-40s %s" "$instance_name/$pin" [$net getName]]
    }
}
place_new_cells

# Each new register goes into the chain after the nearest flop of its own
# clock tree, so that the chain keeps its order of trees and needs no new
# lockup latch
set chains [read_chain_lists $::env(SCAN_CHAINS)]

proc chain_successor {chains index position} {
    set elements [dict get $chains $index]
    if {$position + 1 < [llength $elements]} {
        lassign [lindex $elements [expr {$position + 1}]] kind tree name
        set inst [$::block findInst $name]
        if {$kind eq "flop"} {
            return [$inst findITerm SCD]
        }
        return [$inst findITerm D]
    }
    return [$::block findBTerm "scan_out\[$index\]"]
}

foreach register $eco_registers {
    lassign $register name master instance_name
    set inst [register_inst $name]
    set tree [clock_tree_of [$inst findITerm CLK] $clock_trees]
    lassign [inst_centre $inst] x y
    set best ""
    dict for {index elements} $chains {
        set position 0
        foreach element $elements {
            lassign $element kind element_tree element_name
            if {$kind eq "flop" && $element_tree eq $tree} {
                lassign [inst_centre [$block findInst $element_name]] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $index $position $distance $element_name]
                }
            }
            incr position
        }
    }
    lassign $best index position distance previous_name
    set previous [$block findInst $previous_name]
    set successor [chain_successor $chains $index $position]
    set previous_net [[$previous findITerm Q] getNet]
    set own_net [output_net [$inst findITerm Q] [database_name ${name}_Q]]
    reconnect $successor $own_net
    [$inst findITerm SCD] connect $previous_net
    set enable_net [[$previous findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable_net
    foreach net [list $previous_net $own_net $enable_net] {
        touch $net
    }
    dict set chains $index [linsert [dict get $chains $index] [expr {$position + 1}] [list flop $tree [$inst getName]]]
    puts $report [format "chain     %-40s chain %d after %s" $instance_name $index $previous_name]
}
write_scan_chains $build/scan_chains.txt [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index}]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again whole
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $build/eco1_drc.rpt

# Antenna repair on the rerouted nets, and a route of what it changed
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
    place_new_cells
    detailed_route -output_drc $build/eco1_drc.rpt
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# The start's fill where no new cell stands, and new fill in the gaps under
# names of their own
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set dropped_fill {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_db [$db findMaster $master]
    set x_max [expr {$x + [$master_db getWidth]}]
    set y_max [expr {$y + [$master_db getHeight]}]
    set overlap 0
    foreach box $new_boxes {
        lassign $box left bottom right top
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend dropped_fill $name
        continue
    }
    set inst [odb::dbInst_create $block $master_db $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells -prefix ECO1_FILLER_
global_connect
puts $report "fill dropped     [llength $dropped_fill]: [join $dropped_fill { }]"

puts $report [format "cells added      %d" [llength $new_cells]]
puts $report [format "cells removed    %d" [llength $removed_cells]]
foreach name [lsort [dict keys $touched_nets]] {
    puts $report [format "rerouted  %s" $name]
}
puts $report [format "nets rerouted    %d" [dict size $touched_nets]]
puts $report [format "antenna before repair %d" $antennas]
close $report

write_route_report $build/eco.rpt $build/eco1_drc.rpt
write_db $build/eco.odb
