# Clock tree targets at SS: insertion delay, cfg_clk against core_clk, skew, scheduled offsets

source [file join [file dirname [info script]] load_layout.tcl]

# Parasitics source
# The figures of the specification are measured on sign-off's SS parasitics of the final layout.
# The router's own extraction and the placement estimate only serve development, and the first
# line of the output names the source so that such figures are never taken for the target's.
set mode [required_env CLOCK_PARASITICS]
if {$mode eq "signoff"} {
    set spef [required_env CLOCK_SPEF]
    set parasitics "sign-off's SS extraction, $spef"
} elseif {$mode eq "extracted"} {
    set parasitics "the router's own extraction (development only, not sign-off's parasitics)"
} elseif {$mode eq "placement"} {
    set parasitics "the placement estimate (development only, not sign-off's parasitics)"
} else {
    cannot_measure "CLOCK_PARASITICS is $mode, not signoff, extracted or placement"
}
puts "clocks: parasitics from $parasitics"

set insertion_limit [expr {double([required_env INSERTION_LIMIT])}]
set match_limit [expr {double([required_env CLOCK_MATCH_LIMIT])}]
set skew_limit [expr {double([required_env SKEW_LIMIT])}]
set offset_tolerance [expr {double([required_env OFFSET_TOLERANCE])}]
set offset_limit [expr {double([required_env OFFSET_LIMIT])}]
set layout [required_env CHECK_LAYOUT]

# A SPEF older than the layout was extracted from an earlier layout.
if {$mode eq "signoff"} {
    if {![file isfile $spef] || ![file readable $spef]} {
        cannot_measure "cannot measure the clock tree: no readable SPEF at $spef (run sign-off's timing first)"
    }
    if {[file exists $layout] && [file mtime $spef] < [file mtime $layout]} {
        cannot_measure "cannot measure the clock tree: $spef is older than $layout"
    }
}

load_layout $layout
load_libraries
read_sdc [required_env SDC_FILE]
set_propagated_clock [all_clocks]
# Latencies are compared at nominal SS. The 5% derates of the constraints are margins of the
# timing checks, and would stretch every latency and offset by the same 5%.
unset_timing_derate

if {![file exists [required_env SKEW_SCHEDULE]]} {
    cannot_measure "no skew schedule at $::env(SKEW_SCHEDULE)"
}
source $::env(SKEW_SCHEDULE)
if {![info exists skew_schedule] || ![dict size $skew_schedule]} {
    cannot_measure "$::env(SKEW_SCHEDULE) defines no skew_schedule entries"
}

# Parasitics
set block [ord::get_db_block]
if {$mode eq "signoff"} {
    if {[catch {read_spef $spef} message]} {
        cannot_measure "cannot measure the clock tree: $spef does not read ($message)"
    }

    # Every clock net must be annotated in full, or its delays would be timed without wires.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    set counted 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr counted
        } elseif {[string trim $line] ne ""} {
            dict set missing [string map {\\ {}} [string trim $line]] 1
        }
    }
    if {$counted != 2} {
        cannot_measure "cannot measure the clock tree: the annotation report of $spef does not parse"
    }
    set clock_nets 0
    set bare {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        incr clock_nets
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers "[[$term getInst] getName]/[[$term getMTerm] getName]"
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                lappend drivers [$term getName]
            }
        }
        foreach driver $drivers {
            if {[dict exists $missing [string map {\\ {}} $driver]]} {
                lappend bare [$net getName]
                break
            }
        }
    }
    if {!$clock_nets} {
        cannot_measure "cannot measure the clock tree: $layout has no clock net"
    }
    if {[llength $bare]} {
        cannot_measure [format "cannot measure the clock tree: %d of %d clock nets have no parasitics in %s (first %s)" \
            [llength $bare] $clock_nets $spef [lindex $bare 0]]
    }
    puts [format "clocks: %d clock nets annotated from %s" $clock_nets $spef]
} elseif {$mode eq "extracted"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {!$routed} {
        cannot_measure "$layout has no routed clock net to extract"
    }
    extract_parasitics -for_timing -ext_model_file [required_env PLATFORM_DIR]/rcx_patterns.rules
} else {
    source [required_env PLATFORM_DIR]/setRC.tcl
    estimate_parasitics -placement
}

# Clock pins
# A clock pin's latency is the late arrival of the clock's rising edge there. Flops and SRAM clock
# pins are the sinks, and a clock gate's own clock pin is not one.
proc clock_sinks {clock} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell]} {
            continue
        }
        set latency [get_property $pin arrival_max_rise]
        if {![string is double -strict $latency] || abs($latency) > 1e6} {
            cannot_measure "no arrival of $clock at [get_full_name $pin]"
        }
        set name [string map {\\ {}} [get_full_name [$pin instance]]]
        if {$cell eq $::env(MACRO_MASTER)} {
            dict set macros $name $latency
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
            dict set flops $name $latency
        } else {
            cannot_measure "clock pin [get_full_name $pin] of $cell is neither a flop nor the SRAM"
        }
    }
    if {![dict size $flops]} {
        cannot_measure "no flop is clocked by $clock"
    }
    return [list $flops $macros]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set sinks {}
foreach clock {core_clk cfg_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        cannot_measure "the constraints define no clock $clock"
    }
    dict set sinks $clock [clock_sinks $clock]
}

# Scheduled registers
set scheduled {}
set shifted {}
dict for {group entry} $skew_schedule {
    foreach key {clock registers offset path reason} {
        if {![dict exists $entry $key]} {
            cannot_measure "skew schedule entry $group has no $key"
        }
    }
    set clock [dict get $entry clock]
    if {![dict exists $sinks $clock]} {
        cannot_measure "skew schedule entry $group names the clock $clock, which has no sinks here"
    }
    set members {}
    dict for {name latency} [lindex [dict get $sinks $clock] 0] {
        foreach pattern [dict get $entry registers] {
            if {[string match $pattern $name]} {
                dict set members $name $latency
                dict set shifted $name $group
                break
            }
        }
    }
    if {![dict size $members]} {
        cannot_measure "skew schedule entry $group matches no flop of $clock"
    }
    dict set scheduled $group $members
}

puts [format "clocks: %s at SS without derates" $layout]

# Insertion delay
set means {}
set latests {}
foreach clock {core_clk cfg_clk} {
    lassign [dict get $sinks $clock] flops macros
    set latencies [concat [dict values $flops] [dict values $macros]]
    lassign [spread $latencies] earliest latest
    dict set means $clock [mean $latencies]
    dict set latests $clock $latest
    puts [format "%s: %d flops and %d SRAM clock pins, insertion delay %.1f ps mean, %.1f to %.1f ps" \
        $clock [dict size $flops] [dict size $macros] [dict get $means $clock] $earliest $latest]
    if {[dict size $macros]} {
        lassign [spread [dict values $macros]] first last
        puts [format "%s: SRAM clock pins %.1f to %.1f ps" $clock $first $last]
    }
}
if {[dict get $latests core_clk] > $insertion_limit} {
    target_miss [format "core_clk insertion delay reaches %.1f ps, over the limit of %.0f ps" \
        [dict get $latests core_clk] $insertion_limit]
}
set match [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
puts [format "cfg_clk: mean insertion delay %+.1f ps from core_clk's" $match]
if {abs($match) > $match_limit} {
    target_miss [format "cfg_clk mean insertion delay lies %.1f ps from core_clk's, over %.0f ps" \
        [expr {abs($match)}] $match_limit]
}

# Skew among unshifted flops
set references {}
foreach clock {core_clk cfg_clk} {
    set plain {}
    dict for {name latency} [lindex [dict get $sinks $clock] 0] {
        if {![dict exists $shifted $name]} {
            dict set plain $name $latency
        }
    }
    if {![dict size $plain]} {
        cannot_measure "every flop of $clock has a scheduled offset"
    }
    lassign [spread [dict values $plain]] first last
    set skew [expr {$last - $first}]
    dict set references $clock [mean [dict values $plain]]
    set latest_name ""
    set earliest_name ""
    dict for {name latency} $plain {
        if {$latency == $last} {
            set latest_name $name
        }
        if {$latency == $first} {
            set earliest_name $name
        }
    }
    puts [format "%s: skew %.1f ps among %d unshifted flops, mean %.1f ps (earliest %s, latest %s)" \
        $clock $skew [dict size $plain] [dict get $references $clock] $earliest_name $latest_name]
    if {$skew > $skew_limit} {
        target_miss [format "%s skew among unshifted flops is %.1f ps, over %.0f ps" $clock $skew $skew_limit]
    }
}

# Scheduled offsets
# An entry's offset is the mean arrival of its registers less the mean of the unshifted flops of
# its clock. Every register of the entry must also stay within the limit on any one offset.
set lines {}
dict for {group entry} $skew_schedule {
    set clock [dict get $entry clock]
    set reference [dict get $references $clock]
    set members [dict get $scheduled $group]
    set planned [expr {double([dict get $entry offset])}]
    set achieved [expr {[mean [dict values $members]] - $reference}]
    lassign [spread [dict values $members]] first last
    set first [expr {$first - $reference}]
    set last [expr {$last - $reference}]
    puts [format "%s: %d registers of %s, offset %+.1f ps (planned %+.0f), %+.1f to %+.1f ps" \
        $group [dict size $members] $clock $achieved $planned $first $last]
    if {abs($achieved - $planned) > $offset_tolerance} {
        target_miss [format "%s lands at %+.1f ps, %.1f ps from its planned %+.0f ps" $group $achieved \
            [expr {abs($achieved - $planned)}] $planned]
    }
    if {max(abs($first), abs($last)) > $offset_limit} {
        target_miss [format "%s has a register %.1f ps from the %s mean, over %.0f ps" $group \
            [expr {max(abs($first), abs($last))}] $clock $offset_limit]
    }

    # Arrivals by owning unit, for the schedule's record
    set owners {}
    dict for {name latency} $members {
        set owner [string range $name 0 [expr {[string last . $name] - 1}]]
        dict lappend owners [expr {$owner eq "" ? "top" : $owner}] $latency
    }
    set rule [format "%-28s %9s %12s %12s %15s" ==== ========= ============ ============ ===============]
    lappend lines "" "$group: $clock, [dict get $entry registers], planned [format %+.0f $planned] ps" ""
    lappend lines $rule [format "%-28s %9s %12s %12s %15s" unit registers "arrival ps" "offset ps" "range ps"] $rule
    foreach owner [lsort -dictionary [dict keys $owners]] {
        set values [dict get $owners $owner]
        lassign [spread $values] low high
        lappend lines [format "%-28s %9d %12.1f %+12.1f %15s" $owner [llength $values] [mean $values] \
            [expr {[mean $values] - $reference}] [format "%+.1f/%+.1f" [expr {$low - $reference}] [expr {$high - $reference}]]]
    }
    lappend lines [format "%-28s %9d %12.1f %+12.1f %15s" all [dict size $members] [mean [dict values $members]] \
        $achieved [format "%+.1f/%+.1f" $first $last]] $rule
}

# Schedule record
if {[info exists ::env(SCHEDULE_REPORT)] && $::env(SCHEDULE_REPORT) ne ""} {
    set out [open $::env(SCHEDULE_REPORT) w]
    puts $out "Achieved clock arrivals at SS, nominal, parasitics from $parasitics"
    puts $out "Layout: $layout"
    dict for {clock reference} $references {
        puts $out [format "%s unshifted flops: mean arrival %.1f ps" $clock $reference]
    }
    puts $out [join $lines \n]
    close $out
    puts "clocks: arrivals written to $::env(SCHEDULE_REPORT)"
}

finish_checks clocks
