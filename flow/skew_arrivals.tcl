# Clock arrivals and slacks of the skew schedule at one corner of the final layout

proc give_up {text} {
    puts "ERROR skew schedule: $text"
    exit 1
}

# CREDIT_GROUP and CREDIT_OFFSET are read by scheduled_offsets.
foreach name {INPUT_DB SPEF_FILE SDC_FILE CORNER CORNER_LIB_FILES SKEW_SCHEDULE SKEW_FIGURES MACRO_MASTER
              TIMED_PORTS CREDIT_GROUP CREDIT_OFFSET} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "the variable $name is not set"
    }
}
foreach path [concat $::env(INPUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(SKEW_SCHEDULE) $::env(CORNER_LIB_FILES)] {
    if {![file exists $path]} {
        give_up "no file $path"
    }
}

# Parasitics older than the layout were extracted from an earlier one.
if {[file mtime $::env(SPEF_FILE)] < [file mtime $::env(INPUT_DB)]} {
    give_up "$::env(SPEF_FILE) is older than $::env(INPUT_DB)"
}

# One corner per session: with both corners loaded, the fast one would get slow delays.
read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source [file dirname [info script]]/clock_groups.tcl
source [file dirname [info script]]/report_groups.tcl
source $::env(SKEW_SCHEDULE)
if {![info exists skew_schedule] || ![dict size $skew_schedule]} {
    give_up "$::env(SKEW_SCHEDULE) defines no skew_schedule entries"
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Clock pins by name
# The groups hold clock pin names. They are looked up here rather than matched again, because
# the brackets of the generate indexes are wildcards in get_pins.
set pin_object {}
foreach pin [all_registers -clock_pins] {
    dict set pin_object [get_full_name $pin] $pin
}

proc pin_of {name} {
    if {![dict exists $::pin_object $name]} {
        give_up "no register clock pin [plain_name $name]"
    }
    return [dict get $::pin_object $name]
}

proc instance_of {name} {
    return [plain_name [get_full_name [[pin_of $name] instance]]]
}

# Clock sinks
# Flops and SRAM clock pins are the sinks of a clock, as in the clock target check. A clock
# gate's own clock pin is not one.
proc clock_sinks {clock} {
    set flops {}
    set srams {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        if {$master eq $::env(MACRO_MASTER)} {
            lappend srams [get_full_name $pin]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend flops [get_full_name $pin]
        } else {
            give_up "clock pin [plain_name [get_full_name $pin]] of $master is neither a flop nor the SRAM"
        }
    }
    if {![llength $flops]} {
        give_up "no flop is clocked by $clock"
    }
    return [list $flops $srams]
}

lassign [clock_sinks core_clk] core_flops core_srams
lassign [clock_sinks cfg_clk] cfg_flops cfg_srams
if {![llength $core_srams]} {
    give_up "no SRAM clock pin is clocked by core_clk"
}
set flop_clock {}
foreach pin $core_flops {
    dict set flop_clock $pin core_clk
}
foreach pin $cfg_flops {
    dict set flop_clock $pin cfg_clk
}

# Groups of the schedule table
set groups {}
dict for {name entry} $skew_schedule {
    foreach key {clock registers offset path reason} {
        if {![dict exists $entry $key]} {
            give_up "entry $name has no $key"
        }
    }
    set pins {}
    foreach pin [matching_clock_pins [dict get $entry registers]] {
        if {[dict exists $flop_clock $pin] && [dict get $flop_clock $pin] eq [dict get $entry clock]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        give_up "entry $name selects no flop of [dict get $entry clock]"
    }
    set group [dict create clock [dict get $entry clock] offset [dict get $entry offset] \
        registers [dict get $entry registers] gains [dict get $entry path] reason [dict get $entry reason] pins $pins]
    foreach key {title pays} {
        if {[dict exists $entry $key]} {
            dict set group $key [dict get $entry $key]
        }
    }
    dict set groups $name $group
}

# Agreement with the flow
# Every clock pin that the clock tree stage shifted must lie in exactly one group, at the
# group's offset, and every register of a group must have been shifted by it.
set built [scheduled_offsets]
set member_of {}
dict for {name group} $groups {
    foreach pin [dict get $group pins] {
        if {[dict exists $member_of $pin]} {
            give_up "[plain_name $pin] is in both $name and [dict get $member_of $pin]"
        }
        dict set member_of $pin $name
        if {![dict exists $built $pin]} {
            give_up "[plain_name $pin] of $name has no offset in the flow's clock groups"
        }
        if {[dict get $built $pin] != [dict get $group offset]} {
            give_up "[plain_name $pin] of $name is planned at [dict get $group offset] ps, the flow built [dict get $built $pin] ps"
        }
    }
}
dict for {pin offset} $built {
    if {![dict exists $member_of $pin]} {
        give_up "[plain_name $pin] has an offset of $offset ps in the flow but is in no group"
    }
}

# Cells that drive the clock pins of a group, by master, and how many of them clock other sinks
proc clock_drivers {pins} {
    set members {}
    set drivers {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin [pin_of $pin]]
        dict set members [[$iterm getInst] getName] 1
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            give_up "the clock pin [plain_name $pin] has no driver"
        }
        dict set drivers [[[$net getFirstOutput] getInst] getName] $net
    }
    set masters {}
    set shared 0
    dict for {name net} $drivers {
        dict incr masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $members [[$iterm getInst] getName]]} {
                incr shared
                break
            }
        }
    }
    return [dict create count [dict size $drivers] masters $masters shared $shared]
}

# Slacks
# Taken with the derates and uncertainty of the constraints, as the layout is timed.
proc worst_path {delay args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {}
    }
    return [list [sta::time_sta_ui [$worst slack]] [plain_name [get_full_name [get_property $worst startpoint]]] \
        [plain_name [get_full_name [get_property $worst endpoint]]]]
}

# Far ends of the paths into and out of a group
set far_ends [dict create input_ports [all_inputs] output_ports [all_outputs]]
set srams {}
set registers {}
foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] eq $::env(MACRO_MASTER)} {
        lappend srams $cell
    } else {
        lappend registers $cell
    }
}
dict set far_ends srams $srams

set figures [dict create corner $::env(CORNER) layout $::env(INPUT_DB) spef $::env(SPEF_FILE) \
    layout_sha256 [lindex [exec sha256sum $::env(INPUT_DB)] 0] spef_sha256 [lindex [exec sha256sum $::env(SPEF_FILE)] 0] \
    periods [dict create core_clk [get_property [get_clocks core_clk] period] \
        cfg_clk [get_property [get_clocks cfg_clk] period]]]
dict for {name group} $groups {
    set cells [lmap pin [dict get $group pins] {[pin_of $pin] instance}]

    # Paths within the group keep their margins, so the registers at the far end are the others.
    set inside {}
    foreach cell $cells {
        dict set inside [get_full_name $cell] 1
    }
    set others {}
    foreach cell $registers {
        if {![dict exists $inside [get_full_name $cell]]} {
            lappend others $cell
        }
    }
    set ends [dict replace $far_ends registers $others]

    foreach delay {max min} {
        foreach kind {input_ports srams registers} {
            dict set figures slacks $name in $kind $delay [worst_path $delay -from [dict get $ends $kind] -to $cells]
        }
        foreach kind {registers srams output_ports} {
            dict set figures slacks $name out $kind $delay [worst_path $delay -from $cells -to [dict get $ends $kind]]
        }
    }
}

# Stage groups of the timing report
define_stage_groups
foreach stage [sta::group_path_names] {
    lassign [group_slacks $stage max] setup
    lassign [group_slacks $stage min] hold - endpoints
    dict set figures stages $stage [dict create setup $setup hold $hold endpoints $endpoints]
}

# Arrivals
# A sink's arrival is the late arrival of the rising edge at its clock pin, without the 5%
# derates of the constraints, as the clock target check reads it. The derates are margins of
# the timing checks and would stretch every latency and offset by 5%.
unset_timing_derate

set arrival {}
foreach pin [concat $core_flops $core_srams $cfg_flops $cfg_srams] {
    set latency [get_property [pin_of $pin] arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
        give_up "no clock arrival at [plain_name $pin]"
    }
    dict set arrival $pin $latency
}

proc summary {pins} {
    set total 0.0
    set earliest [lindex $pins 0]
    set latest [lindex $pins 0]
    foreach pin $pins {
        set latency [dict get $::arrival $pin]
        set total [expr {$total + $latency}]
        if {$latency < [dict get $::arrival $earliest]} {
            set earliest $pin
        }
        if {$latency > [dict get $::arrival $latest]} {
            set latest $pin
        }
    }
    return [dict create count [llength $pins] mean [expr {$total / [llength $pins]}] \
        earliest [dict get $::arrival $earliest] earliest_name [instance_of $earliest] \
        latest [dict get $::arrival $latest] latest_name [instance_of $latest]]
}

set unshifted {}
foreach pin $core_flops {
    if {![dict exists $member_of $pin]} {
        lappend unshifted $pin
    }
}
if {![llength $unshifted]} {
    give_up "every core_clk flop has a scheduled offset"
}
dict set figures reference [summary $unshifted]
dict set figures core_sinks [summary [concat $core_flops $core_srams]]
dict set figures core_unshifted_sinks [summary [concat $unshifted $core_srams]]
dict set figures core_flops [summary $core_flops]
dict set figures srams [summary $core_srams]
dict set figures cfg_sinks [summary [concat $cfg_flops $cfg_srams]]
dict set figures cfg_flops [summary $cfg_flops]

if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
    dict set figures def $::env(LAYOUT_DEF)
    dict set figures def_sha256 [lindex [exec sha256sum $::env(LAYOUT_DEF)] 0]
}

# Clock gates
# Where the tree builder may copy clock gates, the flops are grouped by the gate nearest above
# their clock pins, and the gates by the RTL gate instance that they stand for (its last name
# before u_icg). The synthesized netlist gives the gates of each kind before the tree.
proc gate_kind {name} {
    if {[regexp {([A-Za-z0-9]+_gate)[._]u_icg$} [plain_name $name] -> kind]} {
        return $kind
    }
    return other
}

if {[info exists ::env(CLOCK_GATE_COPIES)] && $::env(CLOCK_GATE_COPIES)} {
    if {![info exists ::env(GATE_NETLIST)] || ![file exists $::env(GATE_NETLIST)]} {
        give_up "no synthesized netlist for the clock gate counts"
    }
    set netlist_gates {}
    set netlist [open $::env(GATE_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*ICG\S*\s+(\S+)\s*\(} $line -> name]} {
            dict incr netlist_gates [gate_kind $name]
        }
    }
    close $netlist
    if {![dict size $netlist_gates]} {
        give_up "no clock gate in $::env(GATE_NETLIST)"
    }
    set layout_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict incr layout_gates [gate_kind [$inst getName]]
        }
    }
    set gated {}
    set ungated {}
    foreach pin $unshifted {
        set net [[sta::sta_to_db_pin [pin_of $pin]] getNet]
        set gate ""
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set gate [$driver getName]
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$gate eq ""} {
            lappend ungated $pin
        } else {
            dict lappend gated [gate_kind $gate] $pin
        }
    }
    dict set figures gates ungated [summary $ungated]
    foreach kind [lsort [dict keys $gated]] {
        dict set figures gates kinds $kind [summary [dict get $gated $kind]]
        dict set figures gates kinds $kind netlist [expr {[dict exists $netlist_gates $kind] ? [dict get $netlist_gates $kind] : 0}]
        dict set figures gates kinds $kind layout [expr {[dict exists $layout_gates $kind] ? [dict get $layout_gates $kind] : 0}]
    }
    dict set figures gates netlist [tcl::mathop::+ {*}[dict values $netlist_gates]]
    dict set figures gates layout [tcl::mathop::+ {*}[dict values $layout_gates]]
}

dict for {name group} $groups {
    dict set figures groups $name [dict remove $group pins]
    dict set figures groups $name arrivals [summary [dict get $group pins]]
    dict set figures groups $name drivers [clock_drivers [dict get $group pins]]
    set units {}
    foreach pin [dict get $group pins] {
        set instance [instance_of $pin]
        dict lappend units [string range $instance 0 [expr {[string last . $instance] - 1}]] $pin
    }
    foreach unit [lsort -dictionary [dict keys $units]] {
        dict set figures groups $name units $unit [summary [dict get $units $unit]]
    }
}

# Port registers
# Registers that the timed ports reach, with and without an offset, and those that only the
# scan data ports reach (heads and tails of the chains).
set timed_ports $::env(TIMED_PORTS)
set ::env(TIMED_PORTS) [lsearch -all -inline -not -glob $timed_ports scan_*]
set functional_ports {}
foreach pin [port_register_pins core_clk] {
    dict set functional_ports $pin 1
}
set ::env(TIMED_PORTS) $timed_ports

set port_plain {}
set port_shifted {}
set scan_only 0
foreach pin [port_register_pins core_clk] {
    if {![dict exists $functional_ports $pin]} {
        incr scan_only
    }
    if {[dict exists $member_of $pin]} {
        dict lappend port_shifted [dict get $member_of $pin] $pin
    } else {
        lappend port_plain $pin
    }
}
if {![llength $port_plain]} {
    give_up "no core_clk register without an offset is on a port path"
}
dict set figures ports core [summary $port_plain]
dict set figures ports scan_only $scan_only
dict for {name pins} $port_shifted {
    dict set figures ports groups $name [summary $pins]
}
set cfg_ports [port_register_pins cfg_clk]
if {![llength $cfg_ports]} {
    give_up "no cfg_clk register is on a port path"
}
dict set figures ports cfg [summary $cfg_ports]

set out [open $::env(SKEW_FIGURES) w]
puts $out [list set skew_figures($::env(CORNER)) $figures]
close $out
puts "skew schedule: [dict size $groups] groups at $::env(CORNER), figures in $::env(SKEW_FIGURES)"
