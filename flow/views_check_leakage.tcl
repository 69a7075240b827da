# Read-back of one timing model's leakage power in OpenSTA

read_liberty $::env(VIEW_LIB)
read_verilog $::env(CHECK_DIR)/model_check.v
link_design model_check

set cells [get_lib_cells */$::env(TOP)]
if {[llength $cells] != 1} {
    error "[llength $cells] models of $::env(TOP) in $::env(VIEW_LIB)"
}
set name [get_full_name [lindex $cells 0]]
set leakage [lindex [sta::instance_power [get_cells u_block] [sta::cmd_scene]] 2]
puts [format "%s: leakage %.3f mW" $name [expr {$leakage * 1e3}]]
if {!($leakage > 0)} {
    puts "FAIL $name has no leakage power"
    exit 1
}
