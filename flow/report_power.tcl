# Power of each instance at one corner, with a workload's activity

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}

# Parasitics
# A routed layout is read with an extraction. Before routing, the flow's own estimate from the
# placement stands in, so that a stage can be judged before it is routed.
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_cmd_units -time ns

# Activity
# One line for each pin or port: density in transitions per second, and the share of time at
# one. Names use dots for the hierarchy, as the gate-level workload wrote them.
set activity [dict create]
set in [open $::env(ACTIVITY_FILE)]
set lines 0
while {[gets $in line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        continue
    }
    dict set activity [string map {\\ {}} $name] [list $density $duty]
    incr lines
}
close $in
if {!$lines} {
    error "report_power: no activity read from $::env(ACTIVITY_FILE)"
}

proc activity_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

set annotated 0
set unannotated 0
foreach port [get_ports *] {
    set name [activity_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        incr unannotated
    }
}
puts "activity: $lines lines read, $annotated pins annotated, $unannotated pins left to propagation"

# Instances and pins
# Fill and tap cells carry no power and are left out. Each register is costed twice: as it
# runs, and with only its clock pin toggling, which gives the share of its clock pin.
set physical {FILLER* TAPCELL* DECAP*}
set out [open $::env(POWER_FILE) w]
puts $out "#corner\t$::env(CORNER)"
puts $out "#instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set pins [open $::env(PINS_FILE) w]
set registers {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set skip 0
    foreach pattern $physical {
        if {[string match $pattern $cell]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    set name [get_full_name $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict set rows $name [list $cell {*}[lrange $power 0 2]]
    set sequential 0
    foreach pin [get_pins -of_objects $inst] {
        set clock [get_property $pin is_register_clock]
        if {$clock eq "1"} {
            set sequential 1
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        puts $pins "$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t[get_full_name $net]\t$clock"
    }
    if {$sequential} {
        lappend registers $inst
    }
}
close $pins

# Clock pin share of the registers
# Every pin of a register other than its clock is held still, and the register costed again.
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock] ne "1" && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
            set_power_activity -pins $pin -density 0 -duty 0
        }
    }
}
set clock_pin [dict create]
foreach inst $registers {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict set clock_pin [get_full_name $inst] [lindex $power 0]
}

dict for {name row} $rows {
    set clock 0
    if {[dict exists $clock_pin $name]} {
        set clock [dict get $clock_pin $name]
    }
    puts $out [join [list $name {*}$row $clock] \t]
}
close $out
puts "instances: [dict size $rows], registers: [llength $registers]"
