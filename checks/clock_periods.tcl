# Clock periods of the constraints just read against the level's design file
# A level's checks and views must read its own constraints, and a period that differs from the
# design file's shows that they read another level's.

proc check_clock_periods {} {
    set wrong {}
    foreach {name period} [list core_clk $::env(CORE_PERIOD_PS) cfg_clk $::env(CFG_PERIOD_PS)] {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            continue
        }
        set read [get_property $clock period]
        if {abs($read - $period) > 0.5} {
            lappend wrong "$name has a period of $read ps in $::env(SDC_FILE), the design file gives $period ps"
        }
    }
    return $wrong
}
