# Power recovery on the routed database: slower threshold flavours where setup slack allows

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source [file dirname [info script]]/clock_groups.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(RESULT_DIR)/recover.txt w]

# Scenes and parasitics
set_mode func
define_scene func_slow -mode func -liberty $::env(LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

source [file dirname [info script]]/routed_extraction.tcl
extract_and_time $::env(RESULT_DIR)/before.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

# Cells held
# The clock network keeps every cell as built, because its delays set the insertion delay, the
# skew and the credit offsets. It is traced from the clock ports through every cell up to the
# register clock pins, the credit delay buffers included. Spares carry their own flag.
set held {}
set nets [get_nets -quiet {core_clk cfg_clk scan_clk}]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {([get_property $pin is_register_clock] eq "1" && ![string match ICG* $master])
                || $master eq $::env(MACRO_MASTER)} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $out]
            if {$next ni {"" NULL}} {
                lappend nets $next
            }
        }
    }
}
puts $report "clock network cells: [dict size $seen], held here [llength $held]"

# Margins
proc worst_slack {scene kind} {
    with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene -format slack_only -digits 2]
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
        error "recover: no $kind slack read in scene $scene"
    }
    return $slack
}

proc report_margins {out label} {
    set misses {}
    foreach mode {func shift} {
        set_mode $mode
        set setup [worst_slack ${mode}_slow max]
        set hold [worst_slack ${mode}_fast min]
        puts $out [format "%-7s %-6s setup SS %7.2f ps, hold FF %7.2f ps" $label $mode $setup $hold]
        if {$setup < $::env(RECOVER_SETUP_MARGIN)} {
            lappend misses "setup in $mode mode"
        }
        if {$hold < 0} {
            lappend misses "hold in $mode mode"
        }
    }
    set_mode func
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set violators [regexp -all -line {VIOLATED} $text]
    puts $out "$label slew and capacitance violators: $violators"
    if {$violators} {
        lappend misses "slew or capacitance"
    }
    flush $out
    return $misses
}

proc flavour_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
                && [[$inst getMaster] getType] eq "CORE"} {
            dict incr counts $flavour
        }
    }
    return $counts
}

report_margins $report before
puts $report "before  flavours [flavour_counts]"

# Recovery
# Every routed cell keeps its place, outline and pins, so its wires stay as routed.
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Leaf buffers of the clock tree
# The tree is built of SLVT buffers for its insertion delay. The buffers at its leaves, which
# drive register and SRAM clock pins or credit delay buffers and nothing else of the tree, take
# the LVT flavour of their size, since they carry a good part of the tree's internal power. The
# sinks below them arrive a few ps later at SS. The stage reports the arrivals before and after,
# and the clock targets judge them on the final layout.
proc report_clock {out label} {
    set arrivals [clock_arrivals core_clk func_slow]
    set late [matching_clock_pins $::env(CREDIT_GROUP)]
    set plain {}
    set credit {}
    dict for {pin latency} $arrivals {
        if {$pin in $late} {
            lappend credit $latency
        } else {
            lappend plain $latency
        }
    }
    set mean [mean_of $plain]
    puts $out [format "%-7s core_clk at SS: unshifted %.1f ps mean, %.1f to %.1f, credit offset %+.1f ps mean, latest %.1f ps,\
        cfg_clk %.1f ps mean" $label $mean [tcl::mathfunc::min {*}$plain] [tcl::mathfunc::max {*}$plain] \
        [expr {[mean_of $credit] - $mean}] [tcl::mathfunc::max {*}[dict values $arrivals]] \
        [mean_of [dict values [clock_arrivals cfg_clk func_slow]]]]
    flush $out
}

# A leaf whose sinks see more than the tree's slew aim at SS gets SLVT back, since the aim keeps
# sign-off's clock-pin limit at TT. The leaves are checked again at the end of the stage, as
# registers that change flavour load them a little differently.
proc swap_leaf {inst master} {
    set flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $flag
}

proc restore_fast_leaves {leaf_buffers} {
    set restored 0
    foreach entry $leaf_buffers {
        lassign $entry inst size
        if {[[$inst getMaster] getName] ne "${size}_ASAP7_75t_L"} {
            continue
        }
        set worst 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
                if {$slew > $worst} {
                    set worst $slew
                }
            }
        }
        if {$worst > $::env(CLOCK_MAX_SLEW)} {
            swap_leaf $inst ${size}_ASAP7_75t_SL
            incr restored
        }
    }
    return $restored
}

set leaf_buffers {}
if {$::env(RECOVER_CLOCK_LEAVES)} {
    report_clock $report before
    foreach name [dict keys $seen] {
        set inst [$block findInst $name]
        if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]
                || [string match credit_clock_delay_* $name]} {
            continue
        }
        set leaf 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $seen [$load getName]]
                    && ![string match credit_clock_delay_* [$load getName]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend leaf_buffers [list $inst $size]
        }
    }
    foreach entry $leaf_buffers {
        lassign $entry inst size
        swap_leaf $inst ${size}_ASAP7_75t_L
    }

    set kept_fast [restore_fast_leaves $leaf_buffers]
    puts $report "clock tree leaf buffers made LVT: [expr {[llength $leaf_buffers] - $kept_fast}],\
        kept SLVT for the slew aim: $kept_fast"
    report_clock $report after
}

# Threshold flavours
# Cells go one flavour slower (SLVT to LVT, then LVT to RVT) in steps, from the most slack down.
# A step takes the cells whose paths all keep at least the step's slack at SS in both modes, in
# RECOVER_TURNS turns of every n-th cell, so that a path seldom has all its cells changed at
# once. After each turn the changed cells whose paths fell under the setup margin get their
# flavour back until none is left. A path through a cell is any path through one of its pins, so
# a register's own setup check counts too. A slower flavour only adds delay, so hold can only
# gain.
proc flavour_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slower_cell {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} {
        return ""
    }
    set next [dict get {SL L L R} $flavour]
    return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$next] 0]
}

proc timed_slack {} {
    set worst 1e9
    foreach mode {func shift} {
        set slack [worst_slack ${mode}_slow max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A slower flavour also loads its driver a little more, which can take a path that does not run
# through the changed cell under the margin. The changed cells on the worst paths and on their
# nets then get their flavour back.
proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc restore_worst_paths {margin} {
    global slower
    set restored 0
    while {[timed_slack] < $margin} {
        set cells {}
        foreach mode {func shift} {
            with_output_to_variable text [list report_checks -path_delay max -scenes ${mode}_slow \
                -group_path_count 20 -slack_max $margin -fields {input_pins}]
            foreach line [split $text \n] {
                if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\(} $line -> cell pin]} {
                    continue
                }
                dict set cells $cell 1
                set pattern [string map [list {[} {\[} {]} {\]}] $cell/$pin]
                set net [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
                if {$net ni {"" NULL}} {
                    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                        dict set cells [plain_name [get_cells -of_objects $load]] 1
                    }
                }
            }
        }
        set back 0
        foreach name [dict keys $cells] {
            if {[dict exists $slower $name]} {
                lassign [dict get $slower $name] cell master
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                dict unset slower $name
                incr back
            }
        }
        if {!$back} {
            break
        }
        incr restored $back
    }
    return $restored
}

set margin $::env(RECOVER_SETUP_MARGIN)
set slower {}
foreach flavour {SL L} {
    foreach step $::env(RECOVER_STEPS) {
        set candidates {}
        foreach cell [get_cells *] {
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"
                    || ![string match *_ASAP7_75t_$flavour $master]} {
                continue
            }
            set next [slower_cell $master]
            if {$next ne "" && [flavour_slack $cell] >= $step} {
                lappend candidates [list $cell $master $next]
            }
        }

        # The candidates go in turns, so that a path seldom has all its cells changed at once.
        set tried 0
        set restored 0
        for {set turn 0} {$turn < $::env(RECOVER_TURNS)} {incr turn} {
            set changed {}
            for {set index $turn} {$index < [llength $candidates]} {incr index $::env(RECOVER_TURNS)} {
                set entry [lindex $candidates $index]
                if {$turn == 0 || [flavour_slack [lindex $entry 0]] >= $step} {
                    lappend changed $entry
                }
            }
            foreach entry $changed {
                replace_cell [lindex $entry 0] [lindex $entry 2]
            }
            incr tried [llength $changed]
            while {1} {
                set kept {}
                set back {}
                foreach entry $changed {
                    if {[flavour_slack [lindex $entry 0]] < $margin} {
                        lappend back $entry
                    } else {
                        lappend kept $entry
                    }
                }
                if {![llength $back]} {
                    break
                }
                foreach entry $back {
                    lassign $entry cell master
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                }
                set changed $kept
                incr restored [llength $back]
            }
            foreach entry $changed {
                lassign $entry cell master
                set name [plain_name $cell]
                if {![dict exists $slower $name]} {
                    dict set slower $name [list $cell $master]
                }
            }
            incr restored [restore_worst_paths $margin]
        }
        puts $report [format "%-2s to slower, step %3d ps: %5d tried, %5d given back, worst setup %.2f ps" \
            $flavour $step $tried $restored [timed_slack]]
        flush $report
    }
}

# Slew and capacitance
# A slower flavour drives its net more weakly. Where a net then breaks a slew or capacitance
# limit, its driver gets its first flavour back.
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set restored 0
for {set pass 0} {$pass < 5} {incr pass} {
    set pins [limit_violators]
    if {![llength $pins]} {
        break
    }
    foreach name $pins {
        set pin [get_pins -quiet [string map [list {[} {\[} {]} {\]}] [string map {\\ {}} $name]]]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [plain_name [get_cells -of_objects $driver]]
            if {[dict exists $slower $name]} {
                lassign [dict get $slower $name] cell master
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                dict unset slower $name
                incr restored
            }
        }
    }
}
puts $report "drivers restored for slew or capacitance: $restored"
if {[llength $leaf_buffers]} {
    set kept_fast [restore_fast_leaves $leaf_buffers]
    puts $report "clock tree leaf buffers given SLVT back for the slew aim after the data path: $kept_fast"
    report_clock $report final
}

# Outlines and places
set swapped 0
set changed_outline 0
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "recover: $name was removed"
    }
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    incr swapped
    set start [$db findMaster $master]
    if {[[$inst getMaster] getWidth] != [$start getWidth] || [[$inst getMaster] getHeight] != [$start getHeight]} {
        incr changed_outline
    }
}
if {[llength [$block getInsts]] != [dict size $start_masters] || $changed_outline} {
    error "recover: cells were added or changed their outline"
}
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
if {$moved} {
    error "recover: $moved routed cells left their places"
}
puts $report "cells made slower: $swapped"

# Result on a new extraction
extract_and_time $::env(RESULT_DIR)/after.spef
set misses [report_margins $report after]
puts $report "after   flavours [flavour_counts]"
close $report
puts [exec cat $::env(RESULT_DIR)/recover.txt]

if {[llength $misses]} {
    error "recover: misses left after power recovery: [join $misses {, }]"
}

# The clock network's flags are taken off again, so that the database carries only the flags
# that it came with.
foreach inst $held {
    $inst setDoNotTouch 0
}
write_db $::env(RESULT_DIR)/recover.odb
write_def $::env(RESULT_DIR)/recover.def
