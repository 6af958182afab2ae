# ===========================================================================
# eco1_picture.tcl : pictures of the change's cells in the partition
# ===========================================================================

set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/final.def

# New cells and the nets that the change routed again, one highlight group
# each
foreach pattern {eco1_* *history_state*} {
    select -type Inst -name $pattern -highlight 0
}
set points {}
set in [open $build/eco1.rpt]
while {[gets $in line] >= 0} {
    if {[regexp {^rerouted\s+(\S+)} $line -> name]} {
        select -type Net -name $name -highlight 1
    } elseif {[regexp {^placed\s+\S+\s+(\S+)\s+(\S+)} $line -> x y]} {
        lappend points [list $x $y]
    }
}
close $in

set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 1200 {*}$options $build/eco1_cells.png

# A close view of each group of new cells, the groups split where cells
# lie over 150 um apart
set groups {}
foreach point $points {
    lassign $point x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] left bottom right top
        if {$x > $left - 150 && $x < $right + 150 && $y > $bottom - 150 && $y < $top + 150} {
            lset groups $index [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
                                    [expr {max($right, $x)}] [expr {max($top, $y)}]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list $x $y $x $y]
    }
}
set index 0
foreach group $groups {
    lassign $group left bottom right top
    save_image -width 1200 -area [list [expr {$left - 20}] [expr {$bottom - 20}] [expr {$right + 20}] [expr {$top + 20}]] \
        {*}$options $build/eco1_cells_$index.png
    incr index
}
