# Read-back of the timing models in OpenSTA: ports, and their arcs against the layout's own timing

# Ports of the netlist
set ports {}
set bits {}
set netlist [open $::env(VIEW_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} continue
    lappend ports [list $name $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]]
    if {$msb eq ""} {
        lappend bits $name
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" }
    }
}
close $netlist
set bits [lsort $bits]
if {![llength $bits]} {
    error "no ports in $::env(VIEW_NETLIST)"
}

# Wrapper around the model, one port for each of the block's
set wrapper [open $::env(CHECK_DIR)/model_check.v w]
puts $wrapper "module model_check ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
    lassign $port name direction range
    puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  $::env(TOP) u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Models, one corner each
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners lib $::env(VIEW_LIBS) {
    read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_DIR)/model_check.v
link_design model_check

# Port names against the netlist and the abstract
set list [open $::env(PIN_LIST)]
set lef_pins [lsort [split [string trim [read $list]] \n]]
close $list
if {$lef_pins ne $bits} { fail "abstract pins differ from the netlist ports" }
set cells [get_lib_cells */$::env(TOP)]
if {[llength $cells] != [llength $corners]} { fail "[llength $cells] models of $::env(TOP) for [llength $corners] corners" }
foreach cell $cells {
    set pins [lsort [lmap pin [get_lib_pins [get_full_name $cell]/*] {
        if {[$pin is_bus]} continue
        get_name $pin
    }]]
    puts "[get_full_name $cell]: [llength $pins] pins"
    if {$pins ne $bits} { fail "[get_full_name $cell] pins differ from the netlist ports" }
}

# Arcs of every pin
# Each output needs a clock-to-output arc and each clock pin its insertion delay. Each input
# needs a setup and a hold check, but for those that func mode leaves untimed.
foreach cell $cells {
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict lappend roles [get_name [$arcs to]] [$arcs role]
    }
    set checked 0
    set untimed {}
    foreach pin [get_lib_pins [get_full_name $cell]/*] {
        if {[$pin is_bus]} continue
        set name [get_name $pin]
        set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
        set bus [regsub {\[\d+\]$} $name {}]
        if {[get_property $pin is_clock]} {
            set needed {{min clock tree path} {max clock tree path}}
        } elseif {[get_property $pin direction] eq "output"} {
            set needed {{Reg Clk to Q}}
        } elseif {$bus in $::env(UNCHECKED_INPUTS)} {
            lappend untimed $bus
            continue
        } elseif {$bus in $::env(NO_HOLD_INPUTS)} {
            set needed {setup}
        } else {
            set needed {setup hold}
        }
        foreach role $needed {
            if {$role ni $have} { fail "[get_full_name $cell] has no $role arc at $name" }
        }
        incr checked
    }
    puts "[get_full_name $cell]: arcs at $checked pins, none needed at [lsort -unique $untimed]"
}

# The chip's view of the block
# Clocks are propagated, because with ideal clocks OpenSTA takes the model's tree delay off the
# arcs. Ports switch at the clock edge with no slew, as in the layout's timing below. The chip
# applies the block's own cell derates and output load from its SDC: the model's setup and hold
# checks hold the derates already, but its clock-to-output arcs do not.
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
create_clock -name cfg_clk -period $::env(CFG_PERIOD_PS) [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set sdc [open $::env(MODEL_SDC)]
set applied 0
while {[gets $sdc line] >= 0} {
    if {[regexp {^\s*set_timing_derate -(early|late) [0-9.]+ -cell_delay\s*$} $line]
            || [regexp {^\s*set_load [0-9.]+ \[all_outputs\]\s*$} $line]} {
        eval $line
        incr applied
    }
}
close $sdc
if {$applied != 3} {
    error "$::env(MODEL_SDC) gives $applied of the two cell derates and the output load"
}
set_input_delay 0 -clock core_clk [get_ports {req_index[*]}]
set_input_delay 0 -clock cfg_clk [get_ports {axi_wdata[*]}]
set_output_delay 0 -clock core_clk [get_ports {rsp_data[*]}]
set_output_delay 0 -clock cfg_clk [get_ports {axi_rdata[*]}]

# With zero port delays the slack gives the arc: a setup time is the period less the slack, a
# hold time the negative slack, and a late clock-to-output the period less the slack.
proc arc {corner kind port clock} {
    if {$kind in {setup hold}} {
        set ends [find_timing_paths -corner $corner -from [get_ports $port] -to [get_clocks $clock] \
            -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
    } else {
        set ends [find_timing_paths -corner $corner -from [get_clocks $clock] -to [get_ports $port] \
            -path_delay [expr {$kind eq "late" ? "max" : "min"}]]
    }
    if {![llength $ends]} { return "" }
    set slack [get_property [lindex $ends 0] slack]
    set period [get_property [get_clocks $clock] period]
    switch $kind {
        setup - late { return [expr {$period - $slack}] }
        hold { return [expr {-$slack}] }
        early { return $slack }
    }
}

# Arcs against the layout
# The layout's own timing at each corner gives the same arcs port by port. Each must agree with
# the model within the tolerance, and an early clock-to-output counts at its earliest port, the
# other arcs at their latest.
set tolerance $::env(ARC_TOLERANCE)
puts [format "%-6s %-30s %5s %10s %11s  %s" corner arc ports "model (ps)" "layout (ps)" "largest difference (ps)"]
foreach corner $corners reference_file $::env(VIEW_REFERENCES) {
    set reference [open $reference_file]
    set groups {}
    while {[gets $reference line] >= 0} {
        if {![regexp {^(setup|hold|late|early) (([a-z_]+)\[\d+\]) ([a-z_]+) (-?[0-9.]+)$} $line -> kind port bus clock layout]} {
            error "unparsed line in $reference_file: $line"
        }
        set model [arc $corner $kind $port $clock]
        if {$model eq ""} {
            fail "no $kind arc for $port and $clock in the $corner model"
            continue
        }
        set group [expr {$kind in {setup hold} ? "$bus $kind to $clock" : "$clock to $bus, $kind"}]
        set difference [expr {$model - $layout}]
        if {abs($difference) > $tolerance} {
            fail [format "%s %s at %s: model %.1f ps, layout %.1f ps" $port $kind $corner $model $layout]
        }
        set pick [expr {$kind eq "early" ? "min" : "max"}]
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 $model $layout 0 ""]
        }
        lassign [dict get $groups $group] count worst_model worst_layout largest largest_port
        if {abs($difference) >= abs($largest)} {
            set largest $difference
            set largest_port $port
        }
        dict set groups $group [list [incr count] [tcl::mathfunc::$pick $worst_model $model] \
            [tcl::mathfunc::$pick $worst_layout $layout] $largest $largest_port]
    }
    close $reference
    if {![dict size $groups]} {
        error "no arcs in $reference_file"
    }
    dict for {group values} $groups {
        lassign $values count worst_model worst_layout largest largest_port
        puts [format "%-6s %-30s %5d %10.1f %11.1f  %+5.1f %s" $corner $group $count $worst_model $worst_layout \
            $largest $largest_port]
    }
    dict set latest $corner [lindex [dict get $groups "core_clk to rsp_data, late"] 1]
}
puts "tolerance $tolerance ps"

# Each corner must launch earlier than the one before it, from SS to FF. A fast model with the
# slow clock-to-output is the sign of corners mixed in one session.
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    set slow [dict get $latest $slower]
    set fast [dict get $latest $faster]
    if {!($fast < $slow)} {
        fail "clock-to-output at $faster ($fast ps) is not below $slower ($slow ps)"
    }
}

if {$failures} {
    puts "FAIL timing models: $failures faults"
    exit 1
}
puts "PASS timing models"
