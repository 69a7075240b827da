# Scan flops: swap after the floorplan, chains after global placement

# ASAP7 names the scan twin of DFFHQNxN as SDFHxN; both store D and drive QN.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    return $twin
}

# A master can't be swapped for one with more pins, so each flop is made again under its own
# name with the same nets; SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Clock root of a flop, reached from its clock pin through clock gates, buffers and inverters
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
}

# Port that drives a net through buffers and inverters, or nothing
proc source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Flops that a flop drives through buffers and inverters alone
proc flops_behind {flop} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Chains by location. Flops of one clock root and one offset group share chains, which take
# the group's flops in vertical stripes, each walked north to south in bands of alternating
# direction. A synchronizer's first stage is kept directly ahead of its second stage, so that
# no chain ends on it and it feeds no other flop.
proc stitch_scan_chains {count input_bus output_bus offset_patterns async_ports band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Units of the chains
    set first_stages {}
    foreach port $async_ports {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                set stage [$iterm getInst]
                set behind [flops_behind $stage]
                if {[llength $behind] != 1} {
                    error "scan: synchronizer [$stage getName] drives [llength $behind] flops"
                }
                dict set first_stages [$stage getName] [list $stage [lindex $behind 0]]
            }
        }
    }
    set second_stages [lmap {name pair} $first_stages {[lindex $pair 1] getName}]
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        if {$name in $second_stages} {
            continue
        }
        set unit [expr {[dict exists $first_stages $name] ? [dict get $first_stages $name] : [list $inst]}]
        set offset 0
        foreach pattern $offset_patterns {
            if {[string match $pattern $name]} {
                set offset 1
            }
        }
        lassign [$inst getLocation] x y
        dict lappend groups [list [clock_root $inst] $offset] [list $x $y $unit]
    }

    # Chains for each group, at least one, the rest by size
    set total 0
    dict for {key units} $groups {
        incr total [llength $units]
    }
    set shares {}
    set left [expr {$count - [dict size $groups]}]
    if {$left < 0} {
        error "scan: [dict size $groups] groups need more than $count chains"
    }
    dict for {key units} $groups {
        set exact [expr {$left * [llength $units] / double($total)}]
        dict set shares $key [expr {1 + int($exact)}]
        lappend remainders [list [expr {$exact - int($exact)}] $key]
    }
    set spare [expr {$count - [tcl::mathop::+ {*}[dict values $shares]]}]
    foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$spare - 1}]] {
        dict incr shares [lindex $item 1]
    }

    # Order within each chain
    set chains {}
    set band [expr {round($band * $dbu)}]
    dict for {key units} $groups {
        set stripes [dict get $shares $key]
        set units [lsort -integer -index 0 $units]
        set size [expr {int(ceil([llength $units] / double($stripes)))}]
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set members [lrange $units [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
            set ordered {}
            foreach unit $members {
                lassign $unit x y
                set row [expr {-($y / $band)}]
                lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 2]]
            }
            set flops {}
            foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
                lappend flops {*}[lindex $unit 2]
            }
            lappend chains [list [lindex $key 0] [lindex $key 1] $flops]
        }
    }

    # Ends of the offset chains
    # A chain of late registers begins and ends on an unshifted register of its clock root, the
    # nearest one, taken from a plain chain. The scan ports then meet registers that sit on the
    # mean clock arrival, and only the step into the late group needs hold cells.
    set synchronizers [concat [dict keys $first_stages] $second_stages]
    foreach index [lsearch -all -exact -index 1 $chains 1] {
        set root [lindex $chains $index 0]
        foreach end {0 end} {
            lassign [[lindex $chains $index 2 $end] getLocation] x y
            set best ""
            set best_distance 0
            foreach other [lsearch -all -exact -index 1 $chains 0] {
                if {[lindex $chains $other 0] ne $root} {
                    continue
                }
                set position 0
                foreach flop [lindex $chains $other 2] {
                    lassign [$flop getLocation] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {[$flop getName] ni $synchronizers && ($best eq "" || $distance < $best_distance)} {
                        set best [list $other $position $flop]
                        set best_distance $distance
                    }
                    incr position
                }
            }
            if {$best eq ""} {
                error "scan: no plain register of $root to end an offset chain on"
            }
            lassign $best other position flop
            lset chains $other 2 [lreplace [lindex $chains $other 2] $position $position]
            if {$end eq "0"} {
                lset chains $index 2 [linsert [lindex $chains $index 2] 0 $flop]
            } else {
                lset chains $index 2 [concat [lindex $chains $index 2] [list $flop]]
            }
        }
    }

    # Scan ports, west to east, take the chains by the place of their first flop
    set ports {}
    for {set bit 0} {$bit < $count} {incr bit} {
        set input $input_bus\[$bit\]
        set output $output_bus\[$bit\]
        lappend ports [list [[[$block findBTerm $input] getBBox] xMin] $input $output]
    }
    set ports [lsort -integer -index 0 $ports]
    set chains [lsort -integer -index 0 [lmap chain $chains {
        list [lindex [[lindex $chain 2 0] getLocation] 0] {*}$chain
    }]]

    # Wiring
    foreach chain $chains port $ports {
        lassign $chain x root offset flops
        lassign $port px input output
        set previous [[$block findBTerm $input] getNet]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                [$flop findITerm QN] connect $previous
            }
        }
        set bterm [$block findBTerm $output]
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            [$driver findITerm A] connect $previous
        } else {
            $bterm disconnect
            $bterm connect $previous
        }
        puts [format "scan: %s -> %s, %d flops of %s%s" $input $output [llength $flops] $root \
            [expr {$offset ? " (offset group)" : ""}]]
    }

    # Tie cells that drove the scan outputs
    foreach inst [$block getInsts] {
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
    }
}
