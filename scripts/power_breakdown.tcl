proc fail {message} {
    puts "power breakdown: $message"
    exit 1
}

foreach name {POWER_LIBS POWER_ODB POWER_PORTS POWER_ACTIVITY POWER_OUTPUT POWER_PASS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_ODB) $::env(POWER_PORTS) $::env(POWER_ACTIVITY)] {
    if {![file readable $file]} { fail "cannot read $file" }
}

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)

# leakage needs no parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set spef [open $::env(POWER_SPEF)]
    set divider ""
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $spef
    if {$divider eq ""} { fail "$::env(POWER_SPEF) has no *DIVIDER line" }
    sta::set_path_divider $divider
    read_spef $::env(POWER_SPEF)
    sta::set_path_divider /
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# the activity file fills an array in the sign-off namespace, then annotates every pin from it
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set output [open $::env(POWER_OUTPUT) w]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[$inst liberty_cell] eq "NULL"} {
        puts $output [join [list physical $name [get_property $inst ref_name]] \t]
        continue
    }
    puts $output [join [list power $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}

# connectivity
if {$::env(POWER_PASS) eq "clock"} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction in {power ground}} continue
        puts $output [join [list port [get_full_name $port] $direction] \t]
    }
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set name [string map {\\ {}} [get_full_name $inst]]
        foreach pin [get_pins -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction in {power ground}} continue
            set net [$pin net]
            if {$net eq "NULL"} { set net_name - } else { set net_name [string map {\\ {}} [get_full_name $net]] }
            puts $output [join [list pin $name [get_property $pin lib_pin_name] $direction $net_name] \t]
        }
    }
}

# Clock pin alone: every register pin but the clock keeps its static probability and stops toggling, so what
# internal power is left comes from the clock edges.
if {$::env(POWER_PASS) eq "clock"} {
    set registers [all_registers -cells]
    if {[llength $registers] == 0} { fail "no registers" }
    # The duty comes from the activity file: reading a pin's activity after a change would propagate the
    # activities again across the whole design, once for every pin.
    foreach inst $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
            set key [string map {\\ {} / .} [get_full_name $pin]]
            if {![info exists ::so::activity($key)]} { fail "no activity for $key" }
            sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
        }
    }
    foreach inst $registers {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $output [join [list clock $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
    }
}
close $output
puts "POWER BREAKDOWN DONE"
