# Signal and supply pins of a hand-off layout, by edge and group

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Bit widths of the pipe buses, whose bits group by pipe
set pipe_widths {req_valid 1 req_ready 1 req_index 13 rsp_valid 1 rsp_uncorrectable 1 rsp_data 57}

# Signal pins
# Each signal pin is one shape at an edge. West and east pins group by pipe, the north pins
# form one group.
set groups {}
set sizes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pins: [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[$box getTechLayer] getName]
    dict incr sizes [format "%s %.3f x %.3f" $layer [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
    set name [$bterm getName]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        error "pins: $name is on no west, east or north edge"
    }
    if {$edge eq "north"} {
        dict lappend groups [list north $layer all] [list $x $name]
        continue
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] || ![dict exists $pipe_widths $bus]} {
        error "pins: $name on the $edge edge is no pipe bit"
    }
    dict lappend groups [list $edge $layer "pipe [expr {$bit / [dict get $pipe_widths $bus]}]"] [list $y $name]
}

set out [open $::env(REPORT_FILE).part w]
puts $out [format "die %.3f x %.3f um" $die_width $die_height]
dict for {size count} $sizes {
    puts $out "signal pin shape $size um: $count"
}

# Spans, from the centre of the first pin to that of the last, and the order along the edge
# West and east pins are listed north to south, north pins west to east.
foreach key [lsort [dict keys $groups]] {
    lassign $key edge layer group
    set pins [lsort -real -index 0 [dict get $groups $key]]
    if {$edge ne "north"} {
        set pins [lreverse $pins]
    }
    set positions [lmap pin $pins {lindex $pin 0}]
    puts $out [format "%-5s %s %-6s %3d pins, %s %.3f to %.3f" $edge $layer $group [llength $pins] \
        [expr {$edge eq "north" ? "x" : "y"}] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
puts $out [format "middle of the north edge x %.3f" [expr {$die_width / 2}]]
foreach key [lsort [dict keys $groups]] {
    lassign $key edge layer group
    set pins [lsort -real -index 0 [dict get $groups $key]]
    if {$edge ne "north"} {
        set pins [lreverse $pins]
    }
    puts $out "order $edge $group: [join [lmap pin $pins {lindex $pin 1}]]"
    if {$edge eq "north"} {
        foreach pin $pins {
            lassign $pin x name
            if {![string match axi_* $name]} {
                puts $out [format "north %-12s x %.3f" $name $x]
            }
        }
    }
}

# Supply pins
# The straps of each net on M8 and M9, with their width, pitch and extent
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend straps [[$box getTechLayer] getName] $box
        }
    }
    dict for {layer boxes} $straps {
        set first [lindex $boxes 0]
        set horizontal [expr {[$first getDX] > [$first getDY]}]
        set widths [lsort -unique [lmap box $boxes {format %.3f [expr {min([$box getDX], [$box getDY]) / $dbu}]}]]
        if {$horizontal} {
            set centres [lsort -real [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}}]]
            set from [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
            set to [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        } else {
            set centres [lsort -real [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}}]]
            set from [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
            set to [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        }
        set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {format %.3f [expr {$b - $a}]}]]
        puts $out [format "supply %s %s: %d %s straps, width %s, pitch %s, %s %.3f to %.3f, first centre %.3f" \
            [$bterm getName] $layer [llength $boxes] [expr {$horizontal ? "horizontal" : "vertical"}] [join $widths] \
            [join $pitches] [expr {$horizontal ? "x" : "y"}] [expr {$from / $dbu}] [expr {$to / $dbu}] [lindex $centres 0]]
    }
}
close $out
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
puts [exec cat $::env(REPORT_FILE)]
