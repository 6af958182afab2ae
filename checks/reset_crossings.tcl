# ===========================================================================
# reset_crossings.tcl : registers sampled across reset domains
# ===========================================================================

# Both levels' netlists are linked flat. A register's reset domain is the
# reset input whose synchronizer clears it: through its asynchronous pin,
# or through a synchronous clear from a clocked synchronizer output, which
# takes precedence. The chip synchronizers, held only while every reset
# input is low, form no lone domain. A crossing is a register cleared at
# once by a lone reset whose output another domain's register or clock
# gate samples, other than at a synchronizer's first stage or a listed held
# crossing. The crossings out of one module instance pass where exactly
# one register of the other domain samples them all, since the clear may
# reach that register on either side of an edge and every other register
# follows that one decision. Two samplers, such as the bits of one word,
# may take the edge differently.

set report [open $::env(CHECK_REPORT) w]
set failures 0

read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# ---------------------------------------------------------------------------
# Lists
# ---------------------------------------------------------------------------

proc plain_name {name} {
    regsub {\$.*$} $name {} name
    string map {/ .} $name
}

proc read_rows {path minimum} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set fields [regexp -inline -all {\S+(?: \S+)*} $line]
        if {[llength $fields] < $minimum} {
            error "$path: line not understood: $line"
        }
        lappend rows $fields
    }
    close $file
    return $rows
}

# Synchronizer first stages take an asynchronous input by design
set first_stages [dict create]
foreach row [read_rows $::env(FIRST_STAGES) 1] {
    dict set first_stages [lindex [split [lindex $row 0]] 0] 1
}

# Crossings whose data is held while a synchronized request crosses
set qualified {}
foreach row [read_rows $::env(QUALIFIED) 3] {
    lappend qualified [lrange $row 0 1]
}

# Items that the project lists as misses, with their reasons
set listed_misses [dict create]
foreach row [read_rows $::env(LISTED_MISSES) 4] {
    lassign $row check level name reason
    if {$check eq "reset-crossings"} {
        dict set listed_misses $name $reason
    }
}

proc item {name figure status} {
    global report failures listed_misses
    if {$status eq "FAIL" && [dict exists $listed_misses $name]} {
        set status "MISS (listed: [dict get $listed_misses $name])"
    }
    puts $report [format "%-44s %-58s %s" $name $figure $status]
    flush $report
    if {$status eq "FAIL"} {
        incr failures
    }
}

# ---------------------------------------------------------------------------
# Reset domains
# ---------------------------------------------------------------------------

proc is_register {cell} {
    string match {sg13g2_*df*} [get_property $cell ref_name]
}

proc is_clock_gate {cell} {
    string match {sg13g2_*lgcp*} [get_property $cell ref_name]
}

proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return $driver
    }
    return ""
}

# The synchronizer output behind an asynchronous pin, through buffers and
# inverters
proc reset_source {pin} {
    set driver [net_driver $pin]
    while {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [plain_name [get_full_name $cell]]
        }
        set driver [net_driver [get_pins [get_full_name $cell]/A]]
    }
    return ""
}

# u_reset_word.u_bypass -> word, and every synchronizer of chip_rst_n,
# named _chip or inside a clock mux, -> chip
proc domain_of_source {source} {
    if {[regexp {u_reset_([a-z]+)\.u_bypass(_clocked)?$} $source -> name clocked]} {
        return [list $name [expr {$clocked ne ""}]]
    }
    if {[regexp {u_reset_[a-z]+_chip\.u_bypass$} $source] || [regexp {_mux\.u_reset_[ab]\.u_bypass$} $source]} {
        return [list chip 0]
    }
    return [list "other $source" 0]
}

set domains [dict create]
set clocked_async {}
set unknown_sources [dict create]

proc register_domain {cell} {
    global domains clocked_async unknown_sources
    set name [get_full_name $cell]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    set async_domain none
    foreach pin_name {RESET_B SET_B} {
        set pin [get_pins -quiet $name/$pin_name]
        if {$pin eq ""} {
            continue
        }
        lassign [domain_of_source [reset_source $pin]] async_domain clocked
        if {$clocked} {
            lappend clocked_async [plain_name $name]
        }
        if {[string match "other *" $async_domain]} {
            dict set unknown_sources [plain_name $name] $async_domain
        }
    }
    set domain $async_domain
    set data [get_pins -quiet $name/D]
    if {$data ne ""} {
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                continue
            }
            set start_name [plain_name [get_full_name [$start instance]]]
            if {[regexp {u_reset_([a-z]+)\.sync_(meta|held)$} $start_name -> clocked_domain]} {
                set domain $clocked_domain
            }
        }
    }
    dict set domains $name [list $async_domain $domain]
    return [list $async_domain $domain]
}

# A clock gate belongs to the domain of the registers that it clocks
proc gate_domain {cell} {
    set name [get_full_name $cell]
    set net [get_nets -quiet -of_objects [get_pins -quiet $name/GCLK]]
    if {$net eq ""} {
        return none
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load_cell [get_cells -of_objects $load]
        if {[is_register $load_cell]} {
            return [lindex [register_domain $load_cell] 1]
        }
    }
    return none
}

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

proc group_name {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {u_pair[0-9]} $name {u_pair*} name
    return $name
}

proc is_qualified {source sink} {
    global qualified
    foreach pair $qualified {
        lassign $pair source_pattern sink_pattern
        if {[string match $source_pattern $source] && [string match $sink_pattern $sink]} {
            return 1
        }
    }
    return 0
}

set crossings [dict create]
set samplers [dict create]
set registers 0
set gates 0
foreach cell [get_cells -hierarchical *] {
    if {[is_register $cell]} {
        incr registers
        set data [get_pins -quiet [get_full_name $cell]/D]
    } elseif {[is_clock_gate $cell]} {
        incr gates
        set data [get_pins -quiet [get_full_name $cell]/GATE]
    } else {
        continue
    }
    set sink [plain_name [get_full_name $cell]]
    if {$data eq "" || [dict exists $first_stages $sink] || [string match *u_reset_* $sink]} {
        continue
    }
    if {[is_register $cell]} {
        set sink_domain [lindex [register_domain $cell] 1]
    } else {
        set sink_domain [gate_domain $cell]
    }
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
            continue
        }
        set source_cell [get_cells -of_objects $start]
        if {![is_register $source_cell]} {
            continue
        }
        set source [plain_name [get_full_name $source_cell]]
        if {[string match *u_reset_* $source]} {
            continue
        }
        set source_domain [lindex [register_domain $source_cell] 0]
        if {$source_domain in {none chip} || $source_domain eq $sink_domain} {
            continue
        }
        if {[is_qualified $source $sink]} {
            continue
        }
        set instance [join [lrange [split $source .] 0 end-1] .]
        dict lappend crossings "[group_name $instance] ($source_domain) -> $sink_domain" $source
        dict lappend samplers "$instance -> $sink_domain" $sink
    }
}

item "registers read" "$registers" [expr {$registers > 0 ? "PASS" : "FAIL"}]
item "clock gates read" "$gates" [expr {$gates > 0 ? "PASS" : "FAIL"}]

# A clocked output changes only at edges but may glitch after one, so it
# must never reach an asynchronous pin
set count [llength [lsort -unique $clocked_async]]
item "clocked resets on asynchronous pins" "$count registers[expr {$count ? ", first [lindex $clocked_async 0]" : ""}]" \
    [expr {$count == 0 ? "PASS" : "FAIL"}]

set count [dict size $unknown_sources]
set first [expr {$count ? ", first [lindex [dict keys $unknown_sources] 0]: [lindex [dict values $unknown_sources] 0]" : ""}]
item "asynchronous pins of unknown source" "$count registers$first" [expr {$count == 0 ? "PASS" : "FAIL"}]

# ---------------------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------------------

# A raw reset port reaches, straight or through buffers, only the
# asynchronous pins of reset synchronizers. In a synchronizer with a
# clocked output the first stage takes a constant, and the last stage only
# the first stage, itself and the clocked output's two stages, which hold
# its release until the clocked output is low.
proc is_synchronizer {name} {
    regexp {(^|\.)u_reset_[a-z_]+\.[a-z_]+$|_mux\.u_reset_[ab]\.[a-z_]+$} $name
}

set raw_sinks {}
set dual {}
foreach cell [get_cells -hierarchical *] {
    if {![is_register $cell]} {
        continue
    }
    set name [plain_name [get_full_name $cell]]
    foreach pin_name {RESET_B SET_B} {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {$pin ne "" && [reset_source $pin] eq "" && ![is_synchronizer $name]} {
            lappend raw_sinks $name
        }
    }
    if {[regexp {^(.*u_reset_[a-z]+)\.sync_meta\$} [get_full_name $cell] -> prefix]} {
        lappend dual $prefix
    }
}
set count [llength [lsort -unique $raw_sinks]]
item "raw resets at other registers" "$count registers[expr {$count ? ", first [lindex $raw_sinks 0]" : ""}]" \
    [expr {$count == 0 ? "PASS" : "FAIL"}]

proc stage_inputs {prefix stage} {
    set cell [get_cells -quiet "$prefix.$stage\$*"]
    if {[llength $cell] != 1} {
        return "missing"
    }
    set own [plain_name [get_full_name $cell]]
    set inputs {}
    foreach start [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
            lappend inputs "port [get_full_name $start]"
        } else {
            set input [plain_name [get_full_name [get_cells -of_objects $start]]]
            if {$stage ne "meta" || $input ne $own} {
                lappend inputs $input
            }
        }
    }
    return [lsort -unique $inputs]
}

foreach prefix [lsort -unique $dual] {
    set instance [plain_name $prefix]
    set first [stage_inputs $prefix meta]
    set last  [stage_inputs $prefix sync]
    set allowed [lmap stage {meta sync sync_meta sync_held} {string cat $instance . $stage}]
    set others {}
    foreach input $last {
        if {$input ni $allowed} {
            lappend others $input
        }
    }
    set good [expr {$first eq {} && $last ne "missing" && $others eq {}}]
    set figure "first stage takes [expr {$first eq {} ? "a constant" : $first}],\
        last stage [expr {$others eq {} ? "its own stages" : $others}]"
    item "synchronizer $instance" $figure [expr {$good ? "PASS" : "FAIL"}]
}
item "synchronizers with a clocked output" "[llength [lsort -unique $dual]]" [expr {[llength $dual] > 0 ? "PASS" : "FAIL"}]

item "crossings found" "[dict size $crossings] groups" PASS
dict for {group sources} $crossings {
    set sink_domain [lindex $group end]
    set sources [lsort -unique $sources]
    set most 0
    set sinks {}
    foreach instance [lsort -unique [lmap source $sources {join [lrange [split $source .] 0 end-1] .}]] {
        set own [lsort -unique [dict get $samplers "$instance -> $sink_domain"]]
        set most [expr {max($most, [llength $own])}]
        set sinks [concat $sinks $own]
    }
    set source_groups [lsort -unique [lmap source $sources {group_name [lindex [split $source .] end]}]]
    set sink_groups [lsort -unique [lmap sink $sinks {group_name $sink}]]
    set figure "[join $source_groups {, }] to $most samplers an instance: [join $sink_groups {, }]"
    item $group $figure [expr {$most == 1 ? "PASS" : "FAIL"}]
}

close $report
exit [expr {$failures > 0}]
