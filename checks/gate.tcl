# Gate of the flow through global placement: constraints, macros and supplies
# The run reads the SDC in strict mode, so a name that matches nothing ends it there.

read_db $::env(INPUT_DB)
if {[info exists ::env(GATE_HOOK)]} {
    source $::env(GATE_HOOK)
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] .. flow scan.tcl]
source [file join [file dirname [info script]] clock_periods.tcl]

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

# Clock periods
foreach problem [check_clock_periods] {
    fail $problem
}

# Unconstrained endpoints
# The synchronizers' first stages are bounded by set_max_delay from the reset pins alone.
set report [file join [file dirname $::env(INPUT_DB)] gate_unconstrained.txt]
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set unconstrained 0
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {![regexp {^\S+$} $name]} {
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        fail "unconstrained output $name"
        incr unconstrained
        continue
    }
    if {[source_port [$iterm getNet]] in $::env(ASYNC_RESETS)} {
        continue
    }
    fail "unconstrained endpoint $name"
    incr unconstrained
}
close $stream
puts "gate: $unconstrained unconstrained endpoints"

# Macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend macros $name $box
}
puts "gate: [expr {[llength $macros] / 2}] macros"

# Supplies
# Cells are not yet on their rows after global placement, so the grid is checked as at the floorplan.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    }
}
puts "gate: $open supply pins off their nets"

if {$failures} {
    puts "gate: $failures items failed"
    exit 1
}
puts "gate: pass"
