# ===========================================================================
# power_classes.tcl : power of every instance of one routed level
# ===========================================================================

proc fail {message} {
    puts "power_classes.tcl: $message"
    exit 1
}

foreach name {LEF_FILES LIB_FILES LAYOUT SPEF MODE_SDC ACTIVITY INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(LAYOUT) $::env(SPEF) $::env(MODE_SDC) $::env(ACTIVITY)] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# ---------------------------------------------------------------------------
# Layout, wires and mode
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# One line per net bit: name, transitions per ns and duty
set activity [dict create]
set file [open $::env(ACTIVITY)]
set window [gets $file]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 2]]} {
        fail "line not understood in $::env(ACTIVITY): $line"
    }
    dict set activity [lindex $fields 0] [lrange $fields 1 2]
}
close $file
puts "activity $window, [dict size $activity] names"

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Every pin of a net takes the net's rate, and an input port its own. A
# clock port keeps the rate of its clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [plain_name $source]
    }
}
set annotated 0
set missing {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {([llength $pins] == 0 && [llength $ports] == 0) || [sta::Net_is_power $net] || [sta::Net_is_ground $net]} {
        continue
    }
    set name [plain_name $net]
    if {![dict exists $activity $name]} {
        lappend missing $name
        continue
    }
    lassign [dict get $activity $name] density duty
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach port $ports {
        if {[get_property $port direction] eq "input" && [plain_name $port] ni $clock_ports} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    incr annotated
}
puts "nets annotated $annotated, without activity [llength $missing]"
if {[llength $missing] > 0} {
    fail "no activity for [llength $missing] nets, first [lindex $missing 0]"
}

# ---------------------------------------------------------------------------
# Kinds of instance
# ---------------------------------------------------------------------------

# Registers are the cells with a register clock pin. Macros are the LEF's
# blocks, whose clock pins are found by the clocks that reach them.
set register_clock_pins {}
set kind [dict create]
foreach inst [get_cells *] {
    set name [plain_name $inst]
    set record [sta::sta_to_db_inst $inst]
    if {$record eq "NULL"} {
        fail "instance $name is not in the layout's database"
    }
    set master [$record getMaster]
    if {[string match BLOCK* [$master getType]]} {
        dict set kind $name macro
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            dict set kind $name register
            lappend register_clock_pins $pin
        }
    }
}

# Macro clock pins are those that a clock of the mode reaches
foreach inst [get_cells *] {
    set name [plain_name $inst]
    if {[dict exists $kind $name] && [dict get $kind $name] eq "macro"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
                lappend register_clock_pins $pin
            }
        }
    }
}

# The clock network is every instance that is neither register nor macro
# in the fan-in of a clock pin, traced back and stopped at registers,
# macros and ports. It follows every input that a clock of the mode
# reaches, and every other input that toggles, so that a rate mux's
# unselected branch stays in the network while constant test and scan
# selects and the enables of clock gates stay out.
proc net_density {net} {
    set name [plain_name $net]
    if {![dict exists $::activity $name]} {
        return 0.0
    }
    return [lindex [dict get $::activity $name] 0]
}

set pending $register_clock_pins
set seen [dict create]
while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set name [plain_name $inst]
        if {[dict exists $kind $name] || [dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set gate [get_property $inst is_clock_gate]
        foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
            set input_net [get_nets -quiet -of_objects $input]
            if {$input_net eq ""} {
                continue
            }
            set clock [sta::is_clock $input]
            if {$clock || (!$gate && [net_density $input_net] > 0.0)} {
                lappend pending $input
            }
        }
    }
}
dict for {name value} $seen {
    dict set kind $name clock
}

# ---------------------------------------------------------------------------
# Power of each instance
# ---------------------------------------------------------------------------

set scene [sta::cmd_scene]
set power [dict create]
foreach inst [get_cells *] {
    dict set power [plain_name $inst] [lrange [sta::instance_power $inst $scene] 0 2]
}

# The clock-pin part of a register is its internal power with every pin
# but the clock held still at its own duty
set clock_part [dict create]
foreach pin $register_clock_pins {
    set inst [get_cells -of_objects $pin]
    set name [plain_name $inst]
    if {[dict get $kind $name] ne "register"} {
        continue
    }
    foreach other [get_pins -quiet -of_objects $inst] {
        # An unconnected pin, such as a spare flop's output, has no net
        if {$other eq $pin || [get_nets -quiet -of_objects $other] in {"" NULL}} {
            continue
        }
        set net_name [plain_name [get_nets -of_objects $other]]
        set duty [lindex [dict get $activity $net_name] 1]
        set_power_activity -pins $other -density 0 -duty $duty
    }
}
foreach pin $register_clock_pins {
    set inst [get_cells -of_objects $pin]
    set name [plain_name $inst]
    if {[dict get $kind $name] eq "register"} {
        dict set clock_part $name [lindex [sta::instance_power $inst $scene] 0]
    }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Instances without a module path list the instances that their outputs
# drive and that drive their inputs, by which repair buffers are given to
# the unit they serve
proc neighbours {inst direction} {
    set names {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==$direction"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [sta::Net_is_power $net] || [sta::Net_is_ground $net]} {
            continue
        }
        set other [expr {$direction eq "output" ? "input" : "output"}]
        foreach far [get_pins -quiet -of_objects $net -filter "direction==$other"] {
            lappend names [plain_name [get_cells -of_objects $far]]
        }
        if {[llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend names "<port>"
        }
    }
    return [expr {[llength $names] ? [join [lsort -unique $names] ,] : "-"}]
}

set table [open $::env(INSTANCES) w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tloads\tdrivers"
foreach inst [get_cells *] {
    set name [plain_name $inst]
    set cell [get_property $inst ref_name]
    set what [expr {[dict exists $kind $name] ? [dict get $kind $name] : "logic"}]
    set part [expr {[dict exists $clock_part $name] ? [dict get $clock_part $name] : 0.0}]
    set loads -
    set drivers -
    if {[string first . $name] < 0 && $what eq "logic"} {
        set loads [neighbours $inst output]
        set drivers [neighbours $inst input]
    }
    puts $table [join [list $name $cell $what {*}[dict get $power $name] $part $loads $drivers] \t]
}
close $table
puts "instances [llength [get_cells *]], registers [llength $register_clock_pins] clock pins, clock network [dict size $seen]"
