# ===========================================================================
# design.tcl : libraries, netlists and saved stages
# ===========================================================================

# Libraries of one corner, or of several for hold repair. Each corner's
# Liberty files come from CELL_LIB_<corner> and MACRO_LIBS_<corner>. Cells
# that a level's settings list in repair_dont_use are kept from repair.
proc read_libraries {{corners slow}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$options $::env(CELL_LIB_$corner)
        foreach lib $::env(MACRO_LIBS_$corner) {
            read_liberty {*}$options $lib
        }
    }
    if {[info exists ::repair_dont_use]} {
        set_dont_use $::repair_dont_use
    }
}

proc read_constraints {sdc} {
    read_sdc $sdc
    set_estimate_rc
    set_via_resistances
}

# Via resistances of the technology LEF, in ohms, which sign-off extracts
# with. The platform's are a tenth of them.
set via_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_via_resistances {} {
    foreach {layer ohms} $::via_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Wire estimates before routing: the platform's figures per layer with
# their capacitance raised by sign-off's slow-corner factor, where repair
# works, and the LEF's via resistances
proc set_estimate_rc {} {
    set factor [expr {[info exists ::env(RCX_SCALE_slow)] ? $::env(RCX_SCALE_slow) : 1.0}]
    set in [open $::env(PLATFORM_DIR)/setRC.tcl]
    while {[gets $in line] >= 0} {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
            set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}]
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
            set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $factor}]
        }
    }
    close $in
    foreach {layer ohms} $::via_resistances {
        if {$layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# A stage starts from the database of the one before, with the flow's
# constraints
proc read_stage {name {corners slow}} {
    read_libraries $corners
    read_db $::env(BUILD_DIR)/$name.odb
    read_constraints $::env(SDC_FILE)
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# Kit cells that the RTL places by hand keep their form in layout too
proc keep_listed_cells {file} {
    set block [ord::get_db_block]
    set list  [open $file]
    set count 0
    foreach name [split [string trim [read $list]] "\n"] {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "keep_listed_cells: $name is not in the netlist"
        }
        $inst setDoNotTouch 1
        incr count
    }
    close $list
    return $count
}

# Cells on VDD and VSS, and the SRAMs' array supply on VDD as well
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Generated vias are written out as fixed vias, each by its rectangles.
# Other readers take the technology LEF of the platform, whose TopVia1 rule
# has another name, and refuse a DEF that names a rule they lack.
proc write_plain_def {file} {
    set block [ord::get_db_block]
    set shapes {}
    foreach via [$block getVias] {
        if {![$via hasParams]} {
            continue
        }
        set rects {}
        foreach box [$via getBoxes] {
            lappend rects "+ RECT [[$box getTechLayer] getName] ( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] )"
        }
        dict set shapes [$via getName] [join $rects " "]
    }

    write_def $file.part
    set input  [open $file.part]
    set output [open $file w]
    set in_vias 0
    while {[gets $input line] >= 0} {
        if {[string match "VIAS *" $line]} {
            set in_vias 1
        } elseif {[string match "END VIAS*" $line]} {
            set in_vias 0
        } elseif {$in_vias && [regexp {^(\s*- )(\S+) \+ VIARULE } $line -> lead name] && [dict exists $shapes $name]} {
            set line "$lead$name [dict get $shapes $name] ;"
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $file.part
}

# Extracted wires for timing. The timer takes an extraction only through a
# SPEF file, and a load that the constraints set is timed right only once
# the file is read after them, so a script reads it before and after.
# Each corner's rules carry sign-off's factor on capacitance
proc write_extracted_wires {file {corner slow}} {
    set rules [expr {[info exists ::env(RCX_RULES_$corner)] ? $::env(RCX_RULES_$corner) : $::env(RCX_RULES)}]
    set_via_resistances
    extract_parasitics -ext_model_file $rules
    write_spef $file
}

# Nets named like a cell take the suffix _net. Returns their number.
proc rename_nets_apart_from_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
    }
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $cells $name]} {
            if {[$block findNet ${name}_net] ne "NULL" || [dict exists $cells ${name}_net]} {
                error "rename_nets_apart_from_cells: ${name}_net is taken"
            }
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}
