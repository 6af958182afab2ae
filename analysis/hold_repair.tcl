# ===========================================================================
# hold_repair.tcl : hold-repair cells, their chains and their endpoints
# ===========================================================================

set layout  $::env(LAYOUT)
set pattern $::env(HOLD_CELLS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# ---------------------------------------------------------------------------
# Libraries of one corner
# ---------------------------------------------------------------------------

if {$::env(STEP) eq "timing"} {
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

if {![file exists $layout]} {
    error "no layout $layout"
}
read_db $layout
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_hold_cell {inst} {
    regexp -- $::pattern [$inst getName]
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        lappend hold_cells $inst
    }
}

# ---------------------------------------------------------------------------
# Cells: master, area, driver and loads of each
# ---------------------------------------------------------------------------

# One line a cell: name, master, area, the pin that drives its input, and
# the pins that its output drives
if {$::env(STEP) eq "cells"} {
    set out [open $::env(CELL_LIST) w]
    foreach inst $hold_cells {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        set input  ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "" || $output eq ""} {
            error "[$inst getName] has an open input or output"
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [term_name $iterm]
            }
        }
        foreach bterm [$input getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            }
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [term_name $iterm]
            }
        }
        foreach bterm [$output getBTerms] {
            lappend loads [$bterm getName]
        }
        puts $out [list [$inst getName] [$master getName] [format %.3f $area] $driver $loads]
    }
    close $out
    puts "hold cells in $layout: [llength $hold_cells]"
    exit
}

# ---------------------------------------------------------------------------
# Timing of the chains' endpoints in one mode at one corner
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {![file exists $::env(SPEF)]} {
    error "no extracted wires $::env(SPEF)"
}
read_spef $::env(SPEF)

# Loads outside the chains, and the endpoints behind those that are gates
set endpoints {}
foreach inst $hold_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || [is_hold_cell [$load getInst]]} {
                continue
            }
            set pin [get_pins [term_name $load]]
            foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
                dict set endpoints [get_full_name $endpoint] 1
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            dict set endpoints [$bterm getName] 1
        }
    }
}
set pins {}
foreach name [dict keys $endpoints] {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports $name]
    }
    lappend pins $found
}
if {[llength $pins] == 0} {
    error "no endpoint behind the hold-repair cells"
}
puts "chain endpoints: [llength $pins]"

proc write_paths {file pins} {
    report_checks -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format json > $file
}

write_paths $::env(PATHS_WITH) $pins

# The same endpoints with every chain cell timed at no delay. Wires keep
# their delay, and each endpoint's worst path is found again.
foreach inst $hold_cells {
    set name [$inst getName]
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] 0.0
}
write_paths $::env(PATHS_WITHOUT) $pins
