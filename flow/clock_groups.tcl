# Register groups of the skew schedule, clock arrivals and the cell budget

proc matching_clock_pins {patterns} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set name [string map {\\ {}} [get_full_name $pin]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found [get_full_name $pin]
                break
            }
        }
    }
    return $found
}

# Clock pins of the registers that ports reach or that drive ports, in the mode of the SDC
proc port_register_pins {clock} {
    set ports [get_ports $::env(TIMED_PORTS)]
    set cells {}
    foreach pin [get_fanout -from [filter_ports $ports input] -flat -endpoints_only] {
        if {![catch {get_full_name [$pin instance]} cell]} {
            lappend cells $cell
        }
    }
    foreach pin [get_fanin -to [filter_ports $ports output] -flat -startpoints_only] {
        if {![catch {get_full_name [$pin instance]} cell]} {
            lappend cells $cell
        }
    }
    set found {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[get_full_name [$pin instance]] in $cells} {
            lappend found [get_full_name $pin]
        }
    }
    return $found
}

proc filter_ports {ports direction} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq $direction} {
            lappend found $port
        }
    }
    return $found
}

# Planned latency of each shifted clock pin, in ps from the clock's own
# The credit registers end the req_index hash, the longest input stage, and are clocked late.
proc scheduled_offsets {} {
    set offsets {}
    foreach pin [matching_clock_pins $::env(CREDIT_GROUP)] {
        dict set offsets $pin $::env(CREDIT_OFFSET)
    }
    return $offsets
}

# Latency of each register of a clock at a corner, midway between early and late, in ps
proc clock_arrivals {clock corner} {
    set arrivals {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master] || $master eq $::env(MACRO_MASTER)} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

# Latency of one clock pin at a corner, midway between early and late, in ps
proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return 0.0
}

proc mean_of {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_latency {clock {corner slow}} {
    return [mean_of [dict values [clock_arrivals $clock $corner]]]
}

# Insertion delay, skew, offsets and port registers at each corner
proc report_clock_tree {file} {
    set out [open $file w]
    set late [matching_clock_pins $::env(CREDIT_GROUP)]
    set core_ports [port_register_pins core_clk]
    set cfg_ports [port_register_pins cfg_clk]
    foreach corner {slow fast} {
        set core [clock_arrivals core_clk $corner]
        set cfg [clock_arrivals cfg_clk $corner]
        set plain {}
        set shifted {}
        set ports {}
        dict for {pin latency} $core {
            if {$pin in $late} {
                lappend shifted $latency
            } else {
                lappend plain $latency
                if {$pin in $core_ports} {
                    lappend ports $latency
                }
            }
        }
        set core_mean [mean_of [dict values $core]]
        set cfg_mean [mean_of [dict values $cfg]]
        set plain_mean [mean_of $plain]
        puts $out "corner $corner"
        puts $out [format "  core_clk registers             %6d" [dict size $core]]
        puts $out [format "  core_clk mean arrival          %8.1f ps" $core_mean]
        puts $out [format "  insertion delay, unshifted     %8.1f ps mean, %.1f to %.1f" $plain_mean \
            [tcl::mathfunc::min {*}$plain] [tcl::mathfunc::max {*}$plain]]
        puts $out [format "  skew, unshifted registers      %8.1f ps" \
            [expr {[tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain]}]]
        puts $out [format "  credit registers               %8.1f ps from the unshifted mean, %.1f to %.1f (%d)" \
            [expr {[mean_of $shifted] - $plain_mean}] [expr {[tcl::mathfunc::min {*}$shifted] - $plain_mean}] \
            [expr {[tcl::mathfunc::max {*}$shifted] - $plain_mean}] [llength $shifted]]
        puts $out [format "  core port registers            %8.1f ps from the unshifted mean" \
            [expr {[mean_of $ports] - $plain_mean}]]
        puts $out [format "  core port registers            %8.1f to %.1f ps from the mean (%d)" \
            [expr {[tcl::mathfunc::min {*}$ports] - $core_mean}] [expr {[tcl::mathfunc::max {*}$ports] - $core_mean}] \
            [llength $ports]]
        set srams {}
        foreach cell [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)"] {
            set pin [get_full_name [get_pins -of_objects $cell -filter "name == clk"]]
            lappend srams [expr {[pin_latency $pin $corner] - $plain_mean}]
        }
        puts $out [format "  SRAM clock pins                %8.1f to %.1f ps from the unshifted mean (%d)" \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] [llength $srams]]
        set cfg_port_latency [lmap pin $cfg_ports {dict get $cfg $pin}]
        puts $out [format "  cfg_clk mean arrival           %8.1f ps, %.1f after core_clk" $cfg_mean \
            [expr {$cfg_mean - $core_mean}]]
        puts $out [format "  cfg port registers             %8.1f to %.1f ps from the mean (%d)" \
            [expr {[tcl::mathfunc::min {*}$cfg_port_latency] - $cfg_mean}] \
            [expr {[tcl::mathfunc::max {*}$cfg_port_latency] - $cfg_mean}] [llength $cfg_port_latency]]
    }
    close $out
    puts [exec cat $file]
}

# Hold buffers and threshold voltages
proc report_cell_budget {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set slvt 0
    set hold 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
            [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match hold* [$inst getName]]} {
            incr hold
            set hold_area [expr {$hold_area + $size}]
        }
    }
    set out [open $file w]
    puts $out [format "standard cells                 %8d, %.1f um2" $cells $area]
    puts $out [format "hold buffers                   %8d, %.1f um2, %.2f%% of the area" $hold $hold_area \
        [expr {100.0 * $hold_area / $area}]]
    puts $out [format "SLVT cells                     %8d, %.2f%% of the cells" $slvt [expr {100.0 * $slvt / $cells}]]
    close $out
    puts [exec cat $file]
}
