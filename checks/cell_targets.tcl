# Cell targets of a layout: hold buffer area, SLVT share, utilization

source [file join [file dirname [info script]] load_layout.tcl]

set layout [required_env CHECK_LAYOUT]
set checks [required_env CELL_CHECKS]
# Hold repair names each cell that it inserts hold<N>.
set hold_pattern {^hold[0-9]+$}

load_layout $layout
set block [ord::get_db_block]

# Standard cells
# Every cell counts, clock tree, hold buffers and ties included. Fill, taps, end caps and decaps
# are left out, as they carry no logic.
set cells 0
set cell_area 0.0
set slvt 0
set flavours {}
set hold 0
set hold_area 0.0
set hold_masters {}
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [area_um2 $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![regexp {^FILLER} $name]} {
        set placed_area [expr {$placed_area + $area}]
    }
    if {[physical_only $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        cannot_measure "cell [$inst getName] of $name has no threshold flavour in its name"
    }
    incr cells
    dict incr flavours $flavour
    set cell_area [expr {$cell_area + $area}]
    if {$flavour eq "SL"} {
        incr slvt
    }
    if {[regexp $hold_pattern [$inst getName]]} {
        incr hold
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters [regsub {_ASAP7_75t_.*} $name {}]
    }
}
if {!$cells} {
    cannot_measure "$layout holds no standard cell"
}
puts "cells: $layout"
puts [format "cells: %d standard cells, %.1f um2 (%s)" $cells $cell_area \
    [join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] ", "]]

# Hold buffers
# A layout without a single hold cell means that the repair's names have changed, since the SRAM
# inputs alone need hold cells at FF.
if {"hold" in $checks} {
    set hold_limit [expr {double([required_env HOLD_AREA_LIMIT])}]
    if {!$hold} {
        cannot_measure "no cell is named like a hold buffer ($hold_pattern)"
    }
    dict for {master count} $hold_masters {
        if {![regexp {^(BUF|HB)} $master]} {
            cannot_measure "$count hold cell(s) of $master, which is no buffer or delay cell"
        }
    }
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "cells: %d hold buffers, %.1f um2, %.2f%% of the standard-cell area (%s)" $hold $hold_area \
        $hold_share [join [lmap {master count} $hold_masters {format "%s %d" $master $count}] ", "]]
    if {$hold_share >= $hold_limit} {
        target_miss [format "hold buffers take %.2f%% of the standard-cell area, not under %.0f%%" $hold_share $hold_limit]
    }
}

# SLVT share
if {"slvt" in $checks} {
    set slvt_limit [expr {double([required_env SLVT_LIMIT])}]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    puts [format "cells: %d SLVT cells, %.2f%% of the standard cells" $slvt $slvt_share]
    if {$slvt_share > $slvt_limit} {
        target_miss [format "SLVT cells are %.2f%% of the standard cells, over %.0f%%" $slvt_share $slvt_limit]
    }
}

# Utilization
# Placed cells (taps and end caps too, fill not) and macros over the core area. The floorplan's
# figure is held to a range, the final one is only reported.
if {"utilization" in $checks} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    if {$core_area <= 0} {
        cannot_measure "$layout has no core area"
    }
    set utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
    puts [format "cells: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $utilization \
        $placed_area $macro_area $core_area]
    if {[info exists ::env(UTILIZATION_RANGE)] && $::env(UTILIZATION_RANGE) ne ""} {
        lassign $::env(UTILIZATION_RANGE) lowest highest
        if {$utilization < $lowest || $utilization > $highest} {
            target_miss [format "utilization %.1f%% lies outside %s to %s%%" $utilization $lowest $highest]
        }
    }
}

finish_checks cells
