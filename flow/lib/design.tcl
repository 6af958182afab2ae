# ===========================================================================
# design.tcl : libraries, netlists and saved stages
# ===========================================================================

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(CELL_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {sdc} {
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# A stage starts from the database of the one before, with the flow's
# constraints
proc read_stage {name} {
    read_libraries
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
