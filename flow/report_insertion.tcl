# Clock insertion delay and clock crossings on the netlist and extraction of the views, one corner

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)

# Each clock starts at its port with an ideal edge, no slew and no derates, as the chip sees the
# block's clock pins. The driving cell of the block's constraints is left out for the same reason.
proc ideal_clock {name period} {
    create_clock -name $name -period $period [get_ports $name]
    set_propagated_clock [get_clocks $name]
    set_input_transition 0 [get_ports $name]
}

# An arrival that OpenSTA could not propagate reads as INF.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Rising arrival of every clock pin of a clock, early and late, in ps
# Clock gates are part of the tree and no sink.
proc sink_arrivals {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set sinks [get_full_name $pin] [list [expr {$master eq $::env(MACRO_MASTER)}] $early $late]
    }
    if {![dict size $sinks]} {
        error "no clock pins of $clock"
    }
    return $sinks
}

# Earliest sink, mean of the flops and latest sink
# A flop counts midway between its early and late arrival. SRAM clock pins count as sinks but
# not in the mean.
proc report_clock {out clock mode} {
    set earliest ""
    set latest ""
    set middles {}
    set macros 0
    dict for {pin values} [sink_arrivals $clock] {
        lassign $values macro early late
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
            set earliest_pin $pin
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_pin $pin
        }
        if {$macro} {
            incr macros
        } else {
            lappend middles [expr {($early + $late) / 2.0}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
    puts $out [format "insertion %-8s %-5s %-2s flops %5d srams %2d earliest %7.2f mean %7.2f latest %7.2f  %s  %s" \
        $clock $mode $::env(CORNER) [llength $middles] $macros $earliest $mean $latest $earliest_pin $latest_pin]
}

set out [open $::env(REPORT_FILE).part w]

# Functional clocks
# Case analysis as in the functional constraints: the muxes select the functional clocks and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
ideal_clock core_clk $::env(CORE_PERIOD_PS)
ideal_clock cfg_clk $::env(CFG_PERIOD_PS)
report_clock $out core_clk func
report_clock $out cfg_clk func

# Crossings between core_clk and cfg_clk
# Timed with the derates and the clock uncertainty of the functional constraints, at aligned
# clock pins.
set sdc [open $::env(SDC_FILE)]
set applied 0
while {[gets $sdc line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s} $line] || [regexp {^\s*set_clock_uncertainty\s} $line]} {
        eval $line
        incr applied
    }
}
close $sdc
if {$applied != 8} {
    error "$::env(SDC_FILE) gives $applied derate and uncertainty lines, 8 expected"
}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {![llength $ends]} {
            error "no $check path from $from to $to"
        }
        set end [lindex $ends 0]
        puts $out [format "crossing %-8s to %-8s %-5s %-2s slack %7.2f  %s" $from $to $check $::env(CORNER) \
            [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
}
unset_timing_derate
delete_clock [all_clocks]

# Scan clock
# scan_en is left free. With it held at 1, OpenSTA passes only the falling edge through the
# clock gates, and most flops would get no rising edge.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
ideal_clock scan_clk 5000
report_clock $out scan_clk shift

# Flops that get no rising edge with scan_en held at 1, as the shift constraints hold it
set_case_analysis 1 [get_ports scan_en]
set flops 0
set untimed 0
foreach pin [all_registers -rise_clock scan_clk -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master] || $master eq $::env(MACRO_MASTER)} {
        continue
    }
    incr flops
    if {![finite [get_property $pin arrival_max_rise]]} {
        incr untimed
    }
}
puts $out [format "scan_en held high, %s: %d of %d flops get no rising scan_clk edge" $::env(CORNER) $untimed $flops]

close $out
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
puts [exec cat $::env(REPORT_FILE)]
