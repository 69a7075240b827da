# Netlist and chain lengths for the scan shift simulation of a layout

source [file join [file dirname [info script]] load_layout.tcl]

set layout [required_env CHECK_LAYOUT]
set chains [required_env SCAN_CHAINS]
load_layout $layout
set block [ord::get_db_block]

# Scan stages behind a net
# Shift data may pass buffers, delay cells and inverters that repair put on a chain net. Each
# scan input or scan output port reached is returned with the inverters passed on the way;
# functional loads and ports are passed over.
proc scan_stages {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDF} $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Chains from scan_in to scan_out
# Every scan flop drives QN, so each stage inverts once more.
set arguments [list +chains=$chains]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        cannot_measure "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$input getNet]
    set length 0
    set inversions 0
    set seen {}
    while {1} {
        set stages [scan_stages $net]
        if {[llength $stages] != 1} {
            cannot_measure "chain $chain: after $length flops the shift data reaches [llength $stages] scan inputs or ports"
        }
        lassign [lindex $stages 0] kind object passed
        incr inversions $passed
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                cannot_measure "chain $chain ends at $object"
            }
            break
        }
        if {[dict exists $seen [$object getName]]} {
            cannot_measure "chain $chain runs through [$object getName] twice"
        }
        dict set seen [$object getName] 1
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            cannot_measure "chain $chain: [$object getName] drives nothing"
        }
    }
    if {!$length} {
        cannot_measure "chain $chain holds no flop"
    }
    incr total $length
    lappend arguments +chain_length_$chain=$length +chain_invert_$chain=[expr {$inversions % 2}]
    puts [format "scan: chain %d, %d flops, %d inverting stages" $chain $length $inversions]
}

# A spare flop has its clock pin tied low and stays off the chains.
proc spare_flop {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        if {[spare_flop $inst]} {
            incr spares
        } else {
            incr scan_flops
        }
    }
}
lappend arguments +scan_flops=$scan_flops
puts "scan: $total flops on $chains chains, $scan_flops scan flops in the layout and $spares spare flops"

# Simulation inputs
# Fill, taps and end caps leave this session's copy of the layout before the netlist is written.
# They hold no logic, and the kit has no models of their LVT and SLVT flavours.
set removed 0
foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed fill, tap and end cap cells left out of the netlist"
write_verilog [required_env SCAN_NETLIST]
set out [open [required_env SCAN_ARGUMENTS] w]
puts $out [join $arguments \n]
close $out
