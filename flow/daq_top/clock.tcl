# ===========================================================================
# clock.tcl : daq_top root paths and clock trees
# ===========================================================================

# ---------------------------------------------------------------------------
# Root paths
# ---------------------------------------------------------------------------

# The mux control registers take their clock from the mux inputs, ahead of
# any tree, so that each enable changes within the low phase that the output
# stage needs. Each PLL port drives its mux sides through one buffer.
set root_nets {}
foreach {port patterns} $root_groups {
    set net   [root_net $port]
    set loads {}
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [skipped $cell $patterns]} {
            lappend loads [get_full_name [get_pins $cell/[[$iterm getMTerm] getName]]]
        }
    }
    set buffer [insert_clock_buffer [$net getName] -buffer_cell $root_buffer -load_pins $loads \
                    -buffer_name ${port}_root]
    lappend root_nets [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm X]
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The control registers and their inverters leave the root nets while the
# trees are built, so that the tree builder neither buffers nor balances
# them, and return afterwards. Only the mux gates stay, and through them the
# builder balances every tree, gated branches and partition pins included.
set detached {}
foreach output $root_nets {
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_unswapped [$inst getName] $mux_gates]} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            lappend detached $iterm $net $kept
        }
    }
}

clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew -buf_list $tree_cells \
    -load_ratio $tree_load_ratio

foreach {iterm net kept} $detached {
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $kept
}

# The root nets carry no tree. The tree builder balances every branch of a
# clock through the mux gates, so on clk_80's root net it put six stages
# (0.75 ns at the slow corner) ahead of the word mux, to meet the transmit
# registers that clk_80 also reaches. The word tree then ran 0.8 ns later
# in mode half than in mode full, at the PHY-facing registers too. Each
# tree meets its latency by its own root delay after the muxes instead, in
# every mode alike.
foreach output $root_nets {
    puts "tree buffers taken off [[$output getNet] getName]: [remove_net_buffers [$output getNet]]"
}

# ---------------------------------------------------------------------------
# PLL port nets
# ---------------------------------------------------------------------------

# The tree builder buffers the clk_80 port net, which feeds three root
# buffers, and not those of clk_160 and clk_120, which feed one. That stage
# made the word and core trees 0.3 ns later through clk_80 than the root
# delays allow for, so in half rate and scan shift the transmit registers,
# the partitions' PHY outputs among them, ran ahead of the mean arrival. It
# is taken out, and each PLL port drives its root buffers directly.
foreach port {clk_160 clk_120 clk_80} {
    puts "tree buffers taken off $port: [remove_port_buffers $port]"
}

# The same goes for test_clk, whose four test-mux gates sit together. Its
# tree gave the word root one buffer stage less than the others, and scan
# shift then missed hold by 0.25 ns between the partitions' word and core
# registers in flat timing. One root buffer then drives all four gates.
puts "tree buffers taken off test_clk: [remove_port_buffers test_clk]"
set test_gates {}
foreach iterm [[root_net test_clk] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend test_gates [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
}
insert_clock_buffer [[root_net test_clk] getName] -buffer_cell $root_buffer -load_pins $test_gates \
    -buffer_name test_clk_root

# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------

# Pairs of inverters after each root buffer, which carry the mux gates and
# their control registers alike, and after the ring clock port. Each pair
# passes a rising and a falling edge through the same two delays, so the
# pulses keep their width. A buffer does not: three buf_4 narrowed the high
# pulses by 70 ps and three buf_8 widened them by 23 ps, at the slow corner,
# where the word mux's pulses have 19 ps to spare.
proc insert_inverter_pair {net_name cell name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set net    [$block findNet $net_name]
    set driver [net_driver $net]
    set loads  {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[string match *dbBTerm* $driver]} {
        set box [$driver getBBox]
        set location [list [$box xMin] [$box yMin]]
    } else {
        set location [[$driver getInst] getLocation]
    }
    set first  [odb::dbInst_create $block $master ${name}_a]
    set second [odb::dbInst_create $block $master ${name}_b]
    set middle [odb::dbNet_create $block ${name}_middle]
    set output [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
        set inst [$load getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $output
        $inst setDoNotTouch $kept
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    foreach inst [list $first $second] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    return [$output getName]
}

# The last pair of a trunk may carry more pins than the library's fanout
# limit (13 on the clk_80 trunk). The mux gates and clock inverters stay on
# its second inverter, so that the word and core paths still share every
# stage, and the control registers move to further inverters that hang on
# the pair's middle net.
proc split_trunk_end {net_name cell name limit clock_pins} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set net    [$block findNet $net_name]
    set driver [net_driver $net]
    set paths  {}
    set others {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        if {[skipped [[$iterm getInst] getName] $clock_pins]} {
            lappend paths $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $paths] + [llength $others] <= $limit} {
        return
    }
    set middle   [$block findNet ${name}_middle]
    set location [[$driver getInst] getLocation]
    set groups   {}
    for {set first 0} {$first < [llength $others]} {incr first $limit} {
        lappend groups [lrange $others $first [expr {$first + $limit - 1}]]
    }
    set index 0
    foreach group $groups {
        set suffix [lindex {c d e f} $index]
        incr index
        set inverter [odb::dbInst_create $block $master ${name}_$suffix]
        set output   [odb::dbNet_create $block ${name}_out_$suffix]
        [$inverter findITerm A] connect $middle
        [$inverter findITerm Y] connect $output
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
        $inverter setDoNotTouch 1
        foreach load $group {
            set inst [$load getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $load disconnect
            $load connect $output
            $inst setDoNotTouch $kept
        }
    }
}

set trunk_clock_pins [concat $mux_gates {*.clk_*_inverter}]
foreach output $root_nets {
    set root_cell [[$output getInst] getName]
    set net_name  [[root_net $root_cell/X] getName]
    for {set pair 1} {$pair <= $trunk_pairs} {incr pair} {
        set net_name [insert_inverter_pair $net_name $trunk_cell ${root_cell}_trunk$pair]
    }
    split_trunk_end $net_name $trunk_cell ${root_cell}_trunk$trunk_pairs $trunk_fanout $trunk_clock_pins
}
foreach port $trunk_ports {
    set net_name [[root_net $port] getName]
    for {set pair 1} {$pair <= $trunk_pairs} {incr pair} {
        set net_name [insert_inverter_pair $net_name $trunk_cell ${port}_trunk$pair]
    }
    split_trunk_end $net_name $trunk_cell ${port}_trunk$trunk_pairs $trunk_fanout $trunk_clock_pins
}

# ---------------------------------------------------------------------------
# Derandomizer SRAM clocks
# ---------------------------------------------------------------------------

# The SRAMs' read data leaves under a nanosecond of the core period, while
# their data inputs carry about a nanosecond of hold padding. Each SRAM's
# clock pin is moved up the core tree, so that it is clocked ahead of the
# registers that read it.
foreach {port value} $latency_case {
    set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement
foreach sram [instances_of $::env(SRAM)] {
    set moved [advance_clock_pin [$sram getName] A_CLK $sram_clock_advance $sram_clock_buffer $cluster_size]
    puts [format "clock of %s: %.3f ns earlier" [$sram getName] $moved]
}
foreach {port value} $latency_case {
    unset_case_analysis [get_ports $port]
}
