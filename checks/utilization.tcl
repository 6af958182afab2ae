# ===========================================================================
# utilization.tcl : starting utilization of the scan-inserted partition
# ===========================================================================

set plan_utilization [expr {[info exists ::env(PLAN_UTILIZATION)] ? $::env(PLAN_UTILIZATION) : 0.52}]
set tolerance        [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 0.02}]

source flow/link_pair/setup.tcl

set report [open $::env(CHECK_REPORT) w]
set failures 0

# Items that the project lists as misses, with their reasons. A listed item
# prints its figure as MISS; any other failure fails the check. The bad-input
# case reads none.
set listed_misses [dict create]
set misses_path [expr {[info exists ::env(LISTED_MISSES)] ? $::env(LISTED_MISSES) : "checks/listed_misses.txt"}]
set misses_file [open $misses_path]
foreach line [split [read $misses_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -inline -all {\S+(?: \S+)*} $line]
    if {[llength $fields] < 4} {
        error "$misses_path: line not understood: $line"
    }
    lassign $fields check level name reason
    if {$check eq "utilization" && $level eq "link_pair"} {
        dict set listed_misses $name $reason
    }
}
close $misses_file

proc item {name figure status} {
    global report failures listed_misses
    if {$status eq "FAIL" && [dict exists $listed_misses $name]} {
        set status "MISS (listed: [dict get $listed_misses $name])"
    }
    set line [format "%-44s %-58s %s" $name $figure $status]
    puts $report $line
    flush $report
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc run_item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name "not evaluated: [lindex [split $message \n] 0]" FAIL
    }
}

proc judge {name utilization detail} {
    global plan_utilization tolerance
    item $name [format "%.3f, %s (plan %g +/- %g)" $utilization $detail $plan_utilization $tolerance] \
        [expr {abs($utilization - $plan_utilization) <= $tolerance + 1e-9 ? "PASS" : "FAIL"}]
}

# ---------------------------------------------------------------------------
# Floorplan report
# ---------------------------------------------------------------------------

# The plan's own figure: cells with their scan flops over the outline less
# the SRAMs and their halos
run_item "starting utilization, floorplan report" {
    set input [open $::env(FLOORPLAN_REPORT)]
    set text [read $input]
    close $input
    foreach {key pattern} {
        cells   {standard cells with scan flops\s+([0-9.]+)}
        srams   {SRAMs with [0-9.]+ um halos\s+([0-9.]+)}
        outline {\n\s*outline\s+([0-9.]+)}
    } {
        if {![regexp $pattern $text -> value]} {
            error "no '$key' line in [file tail $::env(FLOORPLAN_REPORT)]"
        }
        set $key $value
    }
    judge "starting utilization, floorplan report" [expr {$cells / ($outline - $srams)}] \
        [format "%.0f of %.0f um2" $cells [expr {$outline - $srams}]]
}

# ---------------------------------------------------------------------------
# Scan netlist
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Cells as the floorplan leaves them, scan flops swapped in and nothing yet
# placed or repaired, over the core less the SRAMs and their halos
run_item "starting utilization, scan netlist" {
    read_db $::env(LAYOUT)
    set block [ord::get_db_block]
    set unit  [expr {double([$block getDbUnitsPerMicron])}]
    set core  [$block getCoreArea]

    set cell_area 0.0
    set scan_flops 0
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend srams $inst
            continue
        }
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        if {[string match sg13g2_sdf* [$master getName]]} {
            incr scan_flops
        }
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
    }
    if {$scan_flops == 0} {
        error "no scan flop in [file tail $::env(LAYOUT)]"
    }

    # Halos clipped to the core add up. Overlapping halos would be counted
    # twice, so the item stops on them.
    set halo [expr {$sram_halo * $unit}]
    set boxes {}
    foreach sram $srams {
        set box [$sram getBBox]
        lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                           [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    }
    set kept 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach other $boxes {
            lassign $other u0 v0 u1 v1
            if {$other ne $box && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                error "SRAM halos overlap"
            }
        }
        set kept [expr {$kept + max($x1 - $x0, 0) * max($y1 - $y0, 0) / $unit / $unit}]
    }
    set free [expr {[$core dx] * double([$core dy]) / $unit / $unit - $kept}]
    judge "starting utilization, scan netlist" [expr {$cell_area / $free}] \
        [format "%d scan flops, %.0f of %.0f um2" $scan_flops $cell_area $free]
}

close $report
exit [expr {$failures > 0}]
