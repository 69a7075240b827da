# Spare cells by region of the floorplan

source [file dirname [info script]]/report_units.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Spare masters
foreach name [concat $::env(SPARE_MIX) $::env(SPARE_TIE)] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no master $name"
    }
    foreach pattern $::env(REPAIR_DONT_USE) {
        if {[string match $pattern $name]} {
            error "spares: $name is a cell kept out of the flow ($pattern)"
        }
    }
}

# Region of a register, SRAM or the logic that it owns
# Each pair of banks shares the channel between them. The lone bank at the east end of a row
# has its own region, at its pin face.
set columns [expr {$::env(NUM_BANKS) / 2}]
proc spare_region {owner} {
    set name [string map {\\ {}} $owner]
    if {[regexp {^g_bank\[([0-9]+)\]} $name -> bank]} {
        set column [expr {$bank % $::columns}]
        if {$::columns % 2 && $column == $::columns - 1} {
            return bank_$bank
        }
        set first [expr {$bank - $column % 2}]
        return channel_${first}_[expr {$first + 1}]
    }
    if {[string match g_ingress* $name]} {
        return ingress
    }
    if {[string match g_rob*.u_rob.slot* $name]} {
        return crossbar
    }
    if {[string match g_rob* $name]} {
        return reorder
    }
    if {[string match u_table_port* $name]} {
        return table_port
    }
    return axi_slave
}

# Placed cells of each region
set owner [register_owners]
set points {}
set total 0
set unowned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    if {![dict exists $owner [$inst getName]]} {
        incr unowned
        continue
    }
    set box [$inst getBBox]
    dict lappend points [spare_region [dict get $owner [$inst getName]]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr total
}
puts "spares: $total placed cells in [dict size $points] regions, $unowned that feed no register left out"

# Spares of each region, in proportion to its cells
proc share_out {count weights} {
    set sum [tcl::mathop::+ {*}$weights]
    set shares {}
    set remainders {}
    set index 0
    foreach weight $weights {
        set exact [expr {$count * $weight / double($sum)}]
        lappend shares [expr {int($exact)}]
        lappend remainders [list [expr {$exact - int($exact)}] $index]
        incr index
    }
    set left [expr {$count - [tcl::mathop::+ {*}$shares]}]
    foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$left - 1}]] {
        lset shares [lindex $item 1] [expr {[lindex $shares [lindex $item 1]] + 1}]
    }
    return $shares
}
set regions [lsort [dict keys $points]]
set region_spares [share_out $::env(SPARE_COUNT) [lmap region $regions {llength [dict get $points $region]}]]

# Clusters of a cell cloud
# k-means on a sample of at most 3,000 cells. The seeds are the centroids of the fullest bins of
# a grid of about k square bins over the cloud, which starts every part of the region with a
# cluster of its own and keeps stray cells from taking one.
proc clusters {cloud count} {
    set step [expr {max(1, [llength $cloud] / 3000)}]
    set sample {}
    for {set index 0} {$index < [llength $cloud]} {incr index $step} {
        lappend sample [lindex $cloud $index]
    }
    set xs [lmap point $sample {lindex $point 0}]
    set ys [lmap point $sample {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0 + 1)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
    set grid_columns [expr {max(1, round(sqrt($count * $width / double($height))))}]
    set grid_rows [expr {max(1, int(ceil($count / double($grid_columns))))}]
    set bins {}
    foreach x $xs y $ys {
        set key [expr {int(($x - $x0) * $grid_columns / $width)}],[expr {int(($y - $y0) * $grid_rows / $height)}]
        dict lappend bins $key [list $x $y]
    }
    set fullest [lsort -integer -decreasing -index 0 [lmap {key members} $bins {list [llength $members] $members}]]
    set centres {}
    foreach bin [lrange $fullest 0 [expr {$count - 1}]] {
        set members [lindex $bin 1]
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double([llength $members])}] \
            [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double([llength $members])}]]
    }

    for {set round 0} {$round < 12} {incr round} {
        set sums [lmap centre $centres {list 0.0 0.0 0}]
        foreach point $sample {
            lassign $point x y
            set best 0
            set best_distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy members
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr members]]
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sx sy members
            if {$members} {
                set centre [list [expr {$sx / $members}] [expr {$sy / $members}]]
            }
            lappend moved $centre
        }
        set centres $moved
    }

    # Each centre moves onto its nearest cell, which lies on a row among the region's logic
    # and never on an SRAM or in a channel mouth.
    set result {}
    foreach centre $centres sum $sums {
        lassign $centre cx cy
        set best ""
        set best_distance 1e30
        foreach point $sample {
            lassign $point x y
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        lappend result [list {*}$best [lindex $sum 2]]
    }
    return $result
}

# Spares and their tie cells
# Each cluster gets one tie cell, which holds every input of its spares low. Gates are kept from
# repair by the database's do-not-touch flag. Flops stay free, because the tree builder stops at
# a do-not-touch flop; their clock, data, scan input and scan enable are tied as well, so that
# no chain and no clock tree takes them.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set mix $::env(SPARE_MIX)
set report {}
set by_master {}
foreach region $regions count $region_spares {
    if {!$count} {
        continue
    }
    set wanted [expr {max(1, round($count / double($::env(SPARE_CLUSTER))))}]
    set found [clusters [dict get $points $region] $wanted]
    set per_cluster [share_out $count [lmap cluster $found {lindex $cluster 2}]]
    set spare 0
    set cluster 0
    foreach centre $found spares $per_cluster {
        if {!$spares} {
            continue
        }
        lassign $centre x y
        set x [expr {int($x)}]
        set y [expr {int($y)}]
        set tie [odb::dbInst_create $block $tie_master spare_tie_${region}_$cluster]
        set low [odb::dbNet_create $block spare_low_${region}_$cluster]
        $low setSigType SIGNAL
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set offset [[$tie getMaster] getWidth]
        for {set index 0} {$index < $spares} {incr index} {
            set master [$db findMaster [lindex $mix [expr {$spare % [llength $mix]}]]]
            set inst [odb::dbInst_create $block $master spare_${region}_$spare]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $low
                }
            }
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            incr offset [$master getWidth]
            dict incr by_master [$master getName]
            incr spare
        }
        $low setDoNotTouch 1
        incr cluster
    }
    lappend report [list $region [llength [dict get $points $region]] $spare $cluster]
}
global_connect

# Spares by region and by master
set out [open $::env(RESULT_DIR)/spares.txt w]
puts $out [format "%-16s %8s %7s %9s" region cells spares clusters]
foreach line $report {
    puts $out [format "%-16s %8d %7d %9d" {*}$line]
}
puts $out [format "%-16s %8d %7d %9d" total $total [tcl::mathop::+ {*}[lmap line $report {lindex $line 2}]] \
    [tcl::mathop::+ {*}[lmap line $report {lindex $line 3}]]]
puts $out ""
foreach master [lsort [dict keys $by_master]] {
    puts $out [format "%-24s %5d" $master [dict get $by_master $master]]
}
close $out
puts [exec cat $::env(RESULT_DIR)/spares.txt]
