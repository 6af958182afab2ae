# ===========================================================================
# clock.tcl : daq_top root paths and clock trees
# ===========================================================================

# ---------------------------------------------------------------------------
# Root paths
# ---------------------------------------------------------------------------

# The mux control registers take their clock from the mux inputs, ahead of
# any tree, so that each enable changes within the low phase that the output
# stage needs. Each PLL port drives its mux side through one buffer.
set root_nets {}
foreach {port pattern} $root_groups {
    set net   [root_net $port]
    set loads {}
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [string match $pattern $cell]} {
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

clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew

foreach {iterm net kept} $detached {
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $kept
}
