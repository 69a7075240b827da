# Floorplan and scan targets of the placed nht

read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow scan.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}
proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# Outline and utilization
# Cells, taps and macros over the core, as sign-off counts it. Repair and taps may add some
# points to the floorplan's figure, never take it below.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILL* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check: core %s x %s um, aspect %.3f, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] $aspect $utilization]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
    fail "core aspect $aspect is not $::env(CORE_ASPECT)"
}
if {$utilization < $::env(CORE_UTILIZATION) - 1 || $utilization > $::env(CORE_UTILIZATION) + 6} {
    fail [format "utilization %.1f%% is off %s%%" $utilization $::env(CORE_UTILIZATION)]
}

# Macros: rows, orientation and pin-facing
# Every bank faces a partner across a channel, pins to pins, banks 0 to N/2-1 in the north row.
# No row lies within the halo of a macro.
if {[llength $macros] != $::env(NUM_BANKS)} {
    fail "[llength $macros] macros, NUM_BANKS is $::env(NUM_BANKS)"
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    regexp {([0-9]+)} [$inst getName] -> bank
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    if {$north != ($bank < $::env(NUM_BANKS) / 2)} {
        fail "bank $bank stands in the wrong row"
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "bank $bank is turned $orient"
        continue
    }
    set pins_west [expr {$orient eq "R0"}]
    set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
            continue
        }
        set other_edge [expr {$pins_west ? [$other_box xMax] : [$other_box xMin]}]
        set gap [expr {$pins_west ? $edge - $other_edge : $other_edge - $edge}]
        if {$gap > 0 && $gap <= $channel + $dbu} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        if {$::env(NUM_BANKS) % 4 == 0} {
            fail "bank $bank faces no partner across a channel of [microns $channel] um"
        }
        continue
    }
    if {[$partner getOrient] eq $orient} {
        fail "bank $bank and [$partner getName] face the same way"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
            [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
            fail "row [$row getName] lies within the halo of bank $bank"
        }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box dx] < 14 * $dbu} {
        fail "row [$row getName] is [microns [$row_box dx]] um long"
    }
}
puts "check: [llength $macros] banks, [llength [$block getRows]] rows"

# Pins by edge
# Requests on the west edge and results on the east, each in pipe order with pipe 0 northmost;
# the rest on the north edge around the middle.
set die [$block getDieArea]
set span [expr {round($::env(NORTH_PIN_SPAN) * $dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set lowest {}
set highest {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 1]] getRoutingLevel]} {
                fail "pin $name lies on [[$shape getTechLayer] getName]"
            }
        }
    }
    if {[regexp {^(req|rsp)_[a-z]+\[([0-9]+)\]$} $name -> side bit]} {
        set edge [expr {$side eq "req" ? [$die xMin] : [$die xMax]}]
        if {[$box xMin] != $edge && [$box xMax] != $edge} {
            fail "pin $name is not on the [expr {$side eq "req" ? "west" : "east"} ] edge"
        }
        set width [expr {[string match *index* $name] ? 13 : [string match *data* $name] ? 57 : 1}]
        set key $side,[expr {$bit / $width}]
        if {![dict exists $lowest $key] || $y < [dict get $lowest $key]} {
            dict set lowest $key $y
        }
        if {![dict exists $highest $key] || $y > [dict get $highest $key]} {
            dict set highest $key $y
        }
    } elseif {[$box yMax] != [$die yMax] || abs($x - $centre) > $span / 2} {
        fail "pin $name is not on the north edge near its middle"
    }
}
foreach side {req rsp} {
    for {set pipe 1} {$pipe < 4} {incr pipe} {
        if {[dict get $highest $side,$pipe] >= [dict get $lowest $side,[expr {$pipe - 1}]]} {
            fail "$side pins of pipe $pipe reach above those of pipe [expr {$pipe - 1}]"
        }
    }
}

# Routing layers
if {[lindex [split $::env(SIGNAL_LAYERS) -] 1] ne "M7"} {
    fail "signals route up to [lindex [split $::env(SIGNAL_LAYERS) -] 1], not M7"
}

# Scan chains
# Repair puts buffers, hold buffers and inverters of any kind (CKINVDC among them) on the
# chain nets. The walk passes through every cell with one signal input and one output.
# Every flop is a scan flop on exactly one chain from scan_in[i] to scan_out[i], a chain keeps
# to one clock root, and a synchronizer's first stage is followed by its second stage.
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

set flops {}
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
        fail "flop [$inst getName] has no scan ($master)"
    }
    if {[regexp {^SDFH} $master]} {
        if {[spare_flop $inst]} {
            incr spares
        } else {
            dict set flops [$inst getName] 0
        }
    }
}
proc through_buffer {iterm} {
    if {![$iterm isInputSignal]} {
        return ""
    }
    set inputs 0
    set outputs {}
    foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$pin isInputSignal]} {
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            lappend outputs $pin
        }
    }
    if {$inputs != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        return ""
    }
    return [[lindex $outputs 0] getNet]
}
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set beyond [through_buffer $iterm]
        if {$beyond ne ""} {
            set flop [next_flop $beyond]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}
proc chain_end {net output} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $output} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set beyond [through_buffer $iterm]
        if {$beyond ne "" && [chain_end $beyond $output]} {
            return 1
        }
    }
    return 0
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    if {$input eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$input getNet]
    set length 0
    set roots {}
    set expected ""
    while {[set flop [next_flop $net]] ne ""} {
        set name [$flop getName]
        if {[dict get $flops $name]} {
            fail "flop $name is on two chains"
            break
        }
        dict set flops $name 1
        incr length
        dict set roots [clock_root $flop] 1
        if {$expected ne "" && $flop ne $expected} {
            fail "synchronizer [$expected getName] does not follow its first stage"
        }
        set expected ""
        if {[source_port [[$flop findITerm D] getNet]] in $::env(ASYNC_RESETS)} {
            set expected [lindex [flops_behind $flop] 0]
        }
        set net [[$flop findITerm QN] getNet]
    }
    if {$expected ne ""} {
        fail "chain $chain ends on a synchronizer's first stage"
    }
    if {![chain_end $net scan_out\[$chain\]]} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[dict size $roots] != 1} {
        fail "chain $chain mixes the clock roots [join [dict keys $roots] {, }]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
puts "check: [llength $lengths] chains of [join $lengths {, }] flops"
puts "check: $spares spare flops with tied clocks off the chains"

if {$failures} {
    puts "check: $failures items failed"
    exit 1
}
puts "check: pass"
