# Cells by unit of the flat netlist
# A register, clock gate or macro belongs to the first u_ instance of its name. Logic that the
# netlist does not name goes to the unit of the first register or macro that it feeds.

proc unit_of {name} {
    foreach part [split [string map {\\ {}} $name] .] {
        if {[string match u_* $part]} {
            return $part
        }
    }
    return top
}

# Register or macro that owns each instance, by name
proc register_owners {} {
    set block [ord::get_db_block]
    set owner {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set clocked [$master isBlock]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            dict set owner [$inst getName] [$inst getName]
            lappend queue $inst [$inst getName]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst register]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                if {![dict exists $owner [$source getName]]} {
                    dict set owner [$source getName] $register
                    lappend queue $source $register
                }
            }
        }
    }
    return $owner
}

proc report_units {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set owner [register_owners]

    set table {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        set unit [expr {[dict exists $owner $name] ? [unit_of [dict get $owner $name]] : "top"}]
        set flop [regexp {^(DFF|SDF)} [$master getName]]
        set area_of_cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {![dict exists $table $unit]} {
            dict set table $unit {cells 0 flops 0 area 0.0}
        }
        dict with table $unit {
            incr cells
            incr flops $flop
            set area [expr {$area + $area_of_cell}]
        }
    }
    set out [open $file w]
    puts $out [format "%-20s %8s %8s %10s" unit cells flops "area um2"]
    set total_cells 0
    set total_flops 0
    set total_area 0.0
    foreach unit [lsort [dict keys $table]] {
        set entry [dict get $table $unit]
        puts $out [format "%-20s %8d %8d %10.1f" $unit [dict get $entry cells] [dict get $entry flops] [dict get $entry area]]
        incr total_cells [dict get $entry cells]
        incr total_flops [dict get $entry flops]
        set total_area [expr {$total_area + [dict get $entry area]}]
    }
    puts $out [format "%-20s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
    close $out
}
