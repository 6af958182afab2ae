# ===========================================================================
# clock_relations.tcl : setup relations between the functional clocks
# ===========================================================================

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)

# ---------------------------------------------------------------------------
# Expected relations
# ---------------------------------------------------------------------------

# Launch domain, capture domain and the tightest setup relation in each
# mode, with BX = 1000 / 40.08 ns. At half rate the word, core and transmit
# domains all run at BX/2.
set bx_ns [expr {1000.0 / 40.08}]
set relations [list \
    full word     core [expr {$bx_ns / 12}] \
    full transmit core [expr {$bx_ns / 6}] \
    half word     core [expr {$bx_ns / 2}] \
    half transmit core [expr {$bx_ns / 2}]]
set tolerance 0.0005

# The word-to-core crossing lies inside the partition, and the transmit
# paths into the core domain (triggers and BX markers) at the top. A
# relation that a level must hold fails there when no path shows it.
# Elsewhere a path that is found must still show the expected relation.
set required {
    link_pair {word core}
    daq_top   {transmit core}
}

# Clocks of each domain by level and mode
set clocks {
    link_pair {
        full {word clk_word core clk_core transmit clk_tx}
        half {word clk_word core clk_core transmit clk_tx}
    }
    daq_top {
        full {word clk_160 core clk_120 transmit clk_80}
        half {word clk_80  core clk_80  transmit clk_80}
    }
}

# ---------------------------------------------------------------------------
# Design and modes
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)

foreach mode {full half} {
    read_sdc -mode $mode constraints/$design/$mode.sdc
    define_scene $mode -mode $mode -liberty [concat $::env(CELL_LIB) $::env(MACRO_LIBS)]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Relations
# ---------------------------------------------------------------------------

# Launch and capture edges of the worst setup paths between two clocks,
# from the clock lines of their full reports. Paths from ports and paths
# under a maximum delay have no such lines. Paths into scan data pins are
# shift paths, idle while scan_en is held low, and are counted apart.
proc path_edges {launch capture} {
    with_output_to_variable text [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
                                      -path_delay max -group_path_count 1000 -format full -digits 4]
    set found {}
    set shift 0
    foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        if {[regexp {/SCD \(} $path]} {
            incr shift
            continue
        }
        set edges {}
        foreach line [split $path \n] {
            if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
                lappend edges $clock $time
            }
        }
        if {[llength $edges] == 4} {
            lappend found $edges
        }
    }
    return [list $found $shift]
}

set report   [open $build/clock_relations.rpt w]
set failures 0
set header [format "%-5s %-18s %-18s %6s %6s %-20s %10s %10s  %s" mode launch capture paths shift edges_ns relation_ns expected_ns result]
puts $report "Setup relations of $design on [file tail $::env(LAYOUT)]"
puts $report $header
puts $header

foreach {mode from to expected} $relations {
    set_scene $mode
    set launch  [dict get $clocks $design $mode $from]
    set capture [dict get $clocks $design $mode $to]
    lassign [path_edges $launch $capture] paths shift

    # The tightest pair of edges over the paths found
    set relation ""
    set edges    -
    foreach path $paths {
        lassign $path launch_clock launch_time capture_clock capture_time
        if {$launch_clock eq $launch && $capture_clock eq $capture &&
            ($relation eq "" || $capture_time - $launch_time < $relation)} {
            set relation [expr {$capture_time - $launch_time}]
            set edges    "$launch_time to $capture_time"
        }
    }

    if {$relation ne ""} {
        set result [expr {abs($relation - $expected) <= $tolerance ? "PASS" : "FAIL"}]
        set relation [format %.3f $relation]
    } elseif {[dict get $required $design] eq [list $from $to]} {
        set result   FAIL
        set relation "no path"
    } else {
        set result   N/A
        set relation "no path"
    }
    if {$result eq "FAIL"} {
        incr failures
    }
    set line [format "%-5s %-18s %-18s %6d %6d %-20s %10s %10.3f  %s" $mode "$from ($launch)" "$to ($capture)" \
                  [llength $paths] $shift $edges $relation $expected $result]
    puts $report $line
    puts $line
}

close $report
exit [expr {$failures > 0}]
