# ===========================================================================
# ports.tcl : buffers at the level's signal ports
# ===========================================================================

proc is_port_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc is_antenna_cell {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc is_tie_cell {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

# Signal ports whose net meets anything but one buffer or delay cell.
# Antenna diodes, supplies, clocks, constants and unconnected ports are
# left out.
proc unbuffered_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set misses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$bterm getName] in $clock_ports} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            if {![is_antenna_cell [$iterm getInst]]} {
                lappend cells [$iterm getInst]
            }
        }
        if {[llength $cells] == 0 || [is_tie_cell [lindex $cells 0]]} {
            continue
        }
        if {[llength $cells] != 1 || ![is_port_buffer [lindex $cells 0]]} {
            lappend misses $bterm
        }
    }
    return $misses
}

# Timing repair can turn a port's buffer into an inverter pair or take it
# out. Each such port gets a buffer of its own again: after the port for an
# input, before it for an output.
proc mend_port_buffers {cell} {
    set mended 0
    foreach bterm [unbuffered_ports] {
        set net  [$bterm getNet]
        set name [$bterm getName]
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [[net_driver [$bterm getNet]] getInst]
            set above  [[$buffer findITerm A] getNet]

            # Other loads of an output's net stay ahead of its buffer
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isInputSignal] && ![is_antenna_cell [$iterm getInst]]} {
                    $iterm disconnect
                    $iterm connect $above
                }
            }
        }
        puts "port buffer added at $name"
        incr mended
    }
    return $mended
}

# The buffers of the named ports, and the nets on both sides of them, keep
# out of repair. Returns the number of buffers.
proc keep_port_buffers {patterns} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![skipped [$bterm getName] $patterns]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[is_port_buffer $inst]} {
                $inst setDoNotTouch 1
                foreach pin {A X} {
                    [[$inst findITerm $pin] getNet] setDoNotTouch 1
                }
                incr kept
            }
        }
    }
    return $kept
}
