# Spare cells of a hand-off layout by region, free and taken

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Spares, ties and their state
# A spare is free while every signal pin that is connected sits on its cluster's tie net. A
# fix that takes a spare moves its pins onto logic nets.
set spares {}
set ties {}
set masters {}
set unflagged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_tie_(.+)_[0-9]+$} $name -> region]} {
        dict incr ties $region
        continue
    }
    if {![regexp {^spare_(.+)_[0-9]+$} $name -> region]} {
        continue
    }
    set master [$inst getMaster]
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![string match spare_low_* [$net getName]]} {
            set free 0
        }
    }
    dict lappend spares $region [list $name [$master getName] $free]
    if {$free} {
        dict incr masters [$master getName]
        if {![$master isSequential] && ![$inst isDoNotTouch]} {
            lappend unflagged $name
        }
    }
}
if {![dict size $spares]} {
    error "spares: no spare cells in $::env(INPUT_DB)"
}

# Report
set out [open $::env(REPORT_FILE).part w]
puts $out [format "%-16s %7s %6s %5s %9s" region spares taken left clusters]
set total 0
set taken_total 0
foreach region [lsort [dict keys $spares]] {
    set cells [dict get $spares $region]
    set taken [llength [lsearch -all -index 2 $cells 0]]
    set clusters [expr {[dict exists $ties $region] ? [dict get $ties $region] : 0}]
    puts $out [format "%-16s %7d %6d %5d %9d" $region [llength $cells] $taken [expr {[llength $cells] - $taken}] $clusters]
    incr total [llength $cells]
    incr taken_total $taken
}
puts $out [format "%-16s %7d %6d %5d %9d" total $total $taken_total [expr {$total - $taken_total}] \
    [tcl::mathop::+ {*}[dict values $ties]]]
puts $out "\nfree spares by cell"
foreach master [lsort [dict keys $masters]] {
    puts $out [format "  %-24s %5d" $master [dict get $masters $master]]
}
puts $out "\ntaken spares"
dict for {region cells} $spares {
    foreach cell $cells {
        lassign $cell name master free
        if {!$free} {
            puts $out [format "  %-24s %s" $name $master]
        }
    }
}
# A database read back from DEF has lost the do-not-touch flags, and the flow's repairs could
# then size or remove a spare.
puts $out "\nfree spare gates without the do-not-touch flag: [llength $unflagged]"
close $out
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
puts [exec cat $::env(REPORT_FILE)]
