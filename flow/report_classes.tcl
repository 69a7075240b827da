# Setup endpoints by path class, on one layout, mode and corner
# A class is the pair of units that a path starts and ends in. A unit is a register's, clock
# gate's or SRAM's hierarchy without indices (g_bank.u_bank), and a port's name without its bit.

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
# A placed database is timed on the placement estimate with ideal clocks and the scheduled
# offsets as latencies, as the placement stage times it.
if {$::env(SPEF_FILE) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(SDC_FILE)
    source [file dirname [info script]]/clock_groups.tcl
    dict for {pin offset} [scheduled_offsets] {
        set_clock_latency $offset [get_pins $pin]
    }
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

proc clean {name} {
    set name [string map {\\ {}} $name]
    # Copies of a clock gate that the tree builder made carry the gate's name, flattened
    if {[regsub {^clone_[0-9]+_} $name {} name]} {
        regsub -all {_[0-9]+__} $name . name
        regsub -all {_(u_|g_|slot)} $name {.\1} name
    }
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\$.*$} $name {} name
    return $name
}

# Unit and register family of a path's start or end pin
proc place_of {pin} {
    if {[get_property $pin is_port]} {
        set family [clean [get_full_name $pin]]
        return [list $family $family]
    }
    set cell [clean [get_full_name [get_cells -of_objects $pin]]]
    if {[string match *u_sram.u_macro $cell]} {
        set family [string range $cell 0 end-8]
        return [list $family $family]
    }
    set parts [split $cell .]
    set unit [join [lrange $parts 0 end-1] .]
    if {$unit eq ""} {
        set unit top
    }
    return [list $unit $cell]
}

proc add {table key slack} {
    upvar $table rows
    if {![dict exists $rows $key]} {
        dict set rows $key [list 0 $slack 0.0]
    }
    lassign [dict get $rows $key] count worst total
    dict set rows $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
}

proc print_table {out title rows limit} {
    puts $out "\n$title"
    puts $out [format "%-84s %9s %9s %11s" class endpoints "WNS (ps)" "TNS (ps)"]
    set sorted [lsort -real -index 1 [lmap {key row} $rows {list $key [lindex $row 1]}]]
    foreach item [lrange $sorted 0 [expr {$limit - 1}]] {
        lassign [dict get $rows [lindex $item 0]] count worst total
        puts $out [format "%-84s %9d %9.1f %11.1f" [lindex $item 0] $count $worst $total]
    }
    if {[llength $sorted] > $limit} {
        puts $out "([expr {[llength $sorted] - $limit}] more classes)"
    }
}

# Failing endpoints, the worst path to each
set margin $::env(CLASS_SLACK_MAX)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $margin]
set ends [lmap pair [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] $end}]] {lindex $pair 1}]
set units {}
set families {}
set failing 0
set total 0.0
foreach end $ends {
    set slack [expr {[sta::time_sta_ui [$end slack]]}]
    lassign [place_of [get_property $end startpoint]] start_unit start_family
    lassign [place_of [get_property $end endpoint]] end_unit end_family
    add units "$start_unit -> $end_unit" $slack
    add families "$start_family -> $end_family" $slack
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
}

set out [open $::env(REPORT_FILE) w]
puts $out "Layout [file tail $::env(INPUT_DB)], parasitics [file tail $::env(SPEF_FILE)], constraints [file tail $::env(SDC_FILE)]"
puts $out [format "Endpoints below %+.1f ps: %d, of them failing: %d, TNS %.1f ps" $margin [llength $ends] $failing $total]
with_output_to_variable text {report_worst_slack -max -digits 1}
puts $out [string trim $text]
with_output_to_variable text {report_worst_slack -min -digits 1}
puts $out [string trim $text]
print_table $out "By unit" $units 40
print_table $out "By register family" $families 60

# Worst path of each of the worst unit classes
set shown {}
foreach end $ends {
    lassign [place_of [get_property $end startpoint]] start_unit
    lassign [place_of [get_property $end endpoint]] end_unit
    set key "$start_unit -> $end_unit"
    if {$key in $shown || [llength $shown] >= 8} {
        continue
    }
    lappend shown $key
    puts $out "\nWorst path of $key"
    with_output_to_variable text {report_checks -to [get_property $end endpoint] -path_delay max -fields {fanout capacitance slew} -digits 1}
    puts $out $text
}
close $out

# Slack of every endpoint that the report counts, for comparing two extractions
if {[info exists ::env(ENDPOINT_SLACKS)]} {
    set out [open $::env(ENDPOINT_SLACKS) w]
    foreach end $ends {
        puts $out [format "%s %.2f" [get_full_name [get_property $end endpoint]] [sta::time_sta_ui [$end slack]]]
    }
    close $out
}
