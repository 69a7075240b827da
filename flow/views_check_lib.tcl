# Read-back of the timing models in OpenSTA: ports, and a few arcs at each corner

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

# Arcs at a 20 ps input transition and the SDC's 5 fF load
create_clock -name core_clk -period 840 [get_ports core_clk]
create_clock -name cfg_clk -period 1680 [get_ports cfg_clk]
# The arcs already hold the block's clock tree. With ideal clocks OpenSTA takes the model's tree
# delay off them, so the clocks are propagated as they will be at the chip.
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]
set_input_delay 0 -clock core_clk [get_ports {req_index[*] req_valid[*]}]
set_output_delay 0 -clock core_clk [get_ports {rsp_data[*] req_ready[*]}]
set_input_delay 0 -clock cfg_clk [get_ports {axi_wdata[*]}]
set_output_delay 0 -clock cfg_clk [get_ports {axi_rdata[*]}]

# With zero port delays the slack gives the arc: a setup time is the period less the slack, a
# hold time the negative slack, and a late clock-to-output the period less the slack.
proc arc {corner kind from to period} {
    set side [expr {$kind in {setup late} ? "max" : "min"}]
    set ends [find_timing_paths -corner $corner -path_delay $side -from $from -to $to]
    if {![llength $ends]} { return "" }
    set slack [get_property [lindex $ends 0] slack]
    switch $kind {
        setup - late { return [expr {$period - $slack}] }
        hold { return [expr {-$slack}] }
        early { return $slack }
    }
}
set core_clk [get_clocks core_clk]
set cfg_clk [get_clocks cfg_clk]
set arcs [list \
    "req_index\[0\] setup to core_clk" setup [get_ports {req_index[0]}] $core_clk 840 \
    "req_index\[0\] hold to core_clk" hold [get_ports {req_index[0]}] $core_clk 840 \
    "axi_wdata\[0\] setup to cfg_clk" setup [get_ports {axi_wdata[0]}] $cfg_clk 1680 \
    "core_clk to rsp_data\[0\], late" late $core_clk [get_ports {rsp_data[0]}] 840 \
    "core_clk to rsp_data\[0\], early" early $core_clk [get_ports {rsp_data[0]}] 840 \
    "cfg_clk to axi_rdata\[0\], late" late $cfg_clk [get_ports {axi_rdata[0]}] 1680]
puts [format "%-34s %s" "arc (ps)" [join [lmap corner $corners {format %8s $corner}] ""]]
foreach {label kind from to period} $arcs {
    set values {}
    foreach corner $corners {
        set value [arc $corner $kind $from $to $period]
        if {$value eq ""} { fail "no $label arc at $corner" }
        dict set values $corner $value
    }
    puts [format "%-34s %s" $label [join [lmap corner $corners {
        set value [dict get $values $corner]
        format %8s [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }] ""]]
    dict set table $label $values
}

# Each corner must launch earlier than the one before it, from SS to FF. A fast model with the
# slow clock-to-output is the sign of corners mixed in one session.
set label "core_clk to rsp_data\[0\], late"
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    set slow [dict get $table $label $slower]
    set fast [dict get $table $label $faster]
    if {$slow eq "" || $fast eq "" || !($fast < $slow)} {
        fail "clock-to-output at $faster ($fast ps) is not below $slower ($slow ps)"
    }
}

if {$failures} {
    puts "FAIL timing models: $failures faults"
    exit 1
}
puts "PASS timing models"
