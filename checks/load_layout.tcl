# Layout and libraries for the project's own target checks

# A miss of a target and a figure that can't be measured both end the run with exit 1; the
# first word of the line tells them apart.
proc target_miss {text} {
    puts "FAIL $text"
    incr ::target_misses
}

proc cannot_measure {text} {
    puts "ERROR $text"
    exit 1
}

proc finish_checks {name} {
    if {$::target_misses} {
        puts "$name: $::target_misses target(s) missed"
        exit 1
    }
    puts "$name: pass"
}

set target_misses 0

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_measure "the variable $name is not set"
    }
    return $::env($name)
}

# A .def is read with the kit's LEF views, anything else as the router's own database.
proc load_layout {path} {
    if {![file exists $path]} {
        cannot_measure "no layout at $path"
    }
    if {[file extension $path] eq ".def"} {
        read_lef [required_env TECH_LEF]
        foreach lef [concat [required_env CELL_LEFS] [required_env MACRO_LEFS]] {
            read_lef $lef
        }
        read_def $path
    } else {
        read_db $path
    }
    if {[ord::get_db_block] eq "NULL"} {
        cannot_measure "$path holds no design"
    }
}

proc load_libraries {} {
    foreach lib [required_env LIB_FILES] {
        if {![file exists $lib]} {
            cannot_measure "no Liberty file $lib"
        }
        read_liberty $lib
    }
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Fill, taps, end caps and decaps carry no logic and are left out of the cell counts.
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                  [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}
