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
