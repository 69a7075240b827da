# Part of the skew schedule for one level, from the figures of both corners

proc give_up {text} {
    puts "ERROR skew schedule: $text"
    exit 1
}

foreach name {SKEW_FIGURES SKEW_DOC OFFSET_TOLERANCE OFFSET_LIMIT INSERTION_LIMIT CLOCK_MATCH_LIMIT SKEW_LIMIT
              PORT_SKEW_PERCENT SKEW_SPEF_SOURCE SKEW_REMOVED_GROUPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "the variable $name is not set"
    }
}
foreach path $::env(SKEW_FIGURES) {
    if {![file exists $path]} {
        give_up "no figures at $path"
    }
    source $path
}
foreach corner {slow fast} {
    if {![info exists skew_figures($corner)]} {
        give_up "no figures of the $corner corner in $::env(SKEW_FIGURES)"
    }
}
set slow $skew_figures(slow)
set fast $skew_figures(fast)
foreach key {layout layout_sha256} {
    if {[dict get $slow $key] ne [dict get $fast $key]} {
        give_up "the corners were measured on different layouts"
    }
}
if {[dict keys [dict get $slow groups]] ne [dict keys [dict get $fast groups]]} {
    give_up "the corners have different groups"
}
set tolerance $::env(OFFSET_TOLERANCE)
set limit $::env(OFFSET_LIMIT)

# A part with a title of its own stands as one section of the document, and its sections a level
# below.
set part_title [expr {[info exists ::env(SKEW_PART_TITLE)] ? $::env(SKEW_PART_TITLE) : ""}]
set section_mark [expr {$part_title eq "" ? "=" : "-"}]

# Text helpers
proc ps {value} {
    return [format %.1f $value]
}

proc signed {value} {
    return [format %+.1f $value]
}

proc span {low high} {
    return "[signed $low] to [signed $high]"
}

proc count {value} {
    while {[regsub {^(\d+)(\d{3})} $value {\1,\2} value]} {}
    return $value
}

# Signal names, patterns and instance names are set as literals.
proc literal {text} {
    return "``$text``"
}

proc literals {text} {
    set text [regsub -all {[A-Za-z0-9_.*$/]*[_*][A-Za-z0-9_.*$/\[\]]*} $text {``&``}]
    return [regsub -all {([.,]+)``} $text {``\1}]
}

proc sentence {text} {
    set text [string toupper [string index $text 0]][string range $text 1 end]
    if {![regexp {[.]$} $text]} {
        append text .
    }
    return [literals $text]
}

proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-${width}s $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

proc heading {text mark {over 0}} {
    set rule [string repeat $mark [string length $text]]
    if {$over} {
        return "$rule\n$text\n$rule"
    }
    return "$text\n$rule"
}

proc yes_no {condition} {
    return [expr {$condition ? "yes" : "no"}]
}

# Offsets of a summary from a reference arrival: mean, earliest and latest
proc offsets {summary reference} {
    return [list [expr {[dict get $summary mean] - $reference}] [expr {[dict get $summary earliest] - $reference}] \
        [expr {[dict get $summary latest] - $reference}]]
}

proc unshifted_mean {figures} {
    return [dict get $figures reference mean]
}

set document {}
proc say {args} {
    lappend ::document {*}$args
}

# A paragraph is wrapped at 100 characters, and a blank line follows it.
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            lappend lines $line
            set line $word
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    say {*}$lines ""
}

# A field of a field list, its body indented below the name where it wraps
proc field {name text} {
    set lines {}
    set line ":$name:"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 100} {
            lappend lines $line
            set line "    $word"
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    say {*}$lines
}

proc direction {offset} {
    return [expr {$offset < 0 ? "early" : "late"}]
}

# Title and sources
set groups [dict get $slow groups]
set titles {}
set group_list {}
dict for {name group} $groups {
    if {[dict exists $group title]} {
        dict set titles $name [dict get $group title]
    } else {
        set title "[string map {_ " "} $name] registers"
        dict set titles $name [string toupper [string index $title 0]][string range $title 1 end]
    }
    set offset [dict get $group offset]
    lappend group_list "the [string tolower [dict get $titles $name]] ([count [dict get $group arrivals count]] flops,\
        planned [expr {abs($offset)}] ps [direction $offset])"
}
if {$part_title ne ""} {
    say [heading $part_title =] ""
}
set which [expr {[dict size $groups] == 1 ? "one group" : "[dict size $groups] groups"}]
paragraph "The clock tree balances the ``core_clk`` flops to one arrival, and the schedule moves $which off it\
    on purpose, so that a long stage borrows time from a short one next to it: [join $group_list {, }].\
    [expr {[dict size $groups] == 1 ? "The group is" : "Each group is"}] given below with its reason, the paths\
    that gain and pay, and the arrivals that the final layout achieved."
proc digest {figures key} {
    return [literal [string range [dict get $figures $key] 0 15]...]
}
if {$::env(SKEW_SPEF_SOURCE) eq "timing"} {
    paragraph "The figures were measured on [literal [dict get $slow layout]] (SHA-256 [digest $slow layout_sha256])\
        with the parasitics that the timing step extracted from it ([literal [dict get $slow spef]] and\
        [literal [dict get $fast spef]]) and the functional constraints. Each corner was timed in a session of its\
        own, SS at 0.63 V and 100 C, FF at 0.77 V and 0 C."
    set target_check "The clock target check of ``make targets`` reads sign-off's SS parasitics of the final DEF\
        instead, so its figures differ from these by the difference between the two extractions."
} elseif {$::env(SKEW_SPEF_SOURCE) eq "signoff"} {
    if {![dict exists $slow def_sha256]} {
        give_up "no final DEF among the figures"
    }
    if {[dict get $slow spef_sha256] eq [dict get $fast spef_sha256]} {
        set same "two equal files, as ASAP7 has one set of extraction rules"
    } else {
        set same "SHA-256 [digest $slow spef_sha256] and [digest $fast spef_sha256]"
    }
    paragraph "The figures were measured on [literal [dict get $slow layout]] (SHA-256 [digest $slow layout_sha256]),\
        the database of the final DEF [literal [dict get $slow def]] (SHA-256 [digest $slow def_sha256]), with the\
        parasitics that sign-off extracted from it ([literal [dict get $slow spef]] at SS and\
        [literal [dict get $fast spef]] at FF, $same) and the functional constraints. Each corner was timed in a\
        session of its own, SS at 0.63 V and 100 C, FF at 0.77 V and 0 C."
    set target_check "The clock target check of ``make targets`` reads the same SS parasitics on the final DEF."
} else {
    give_up "SKEW_SPEF_SOURCE is $::env(SKEW_SPEF_SOURCE), not timing or signoff"
}
paragraph "The arrival at a sink is the late arrival of the rising clock edge at its clock pin, without the 5%\
    derates of the constraints, as the clock target check reads it. Offsets count from the mean arrival of the\
    ``core_clk`` flops that have no scheduled offset. Slacks include the derates and the clock uncertainty.\
    $target_check"

# Summary of the schedule
say [heading "Schedule" $section_mark] ""
set rows {}
dict for {name group} $groups {
    lassign [offsets [dict get $group arrivals] [unshifted_mean $slow]] mean earliest latest
    lassign [offsets [dict get $fast groups $name arrivals] [unshifted_mean $fast]] fast_mean fast_earliest fast_latest
    set largest [expr {max(abs($earliest), abs($latest))}]
    lappend rows [list [dict get $titles $name] [count [dict get $group arrivals count]] \
        [format %+g [dict get $group offset]] [signed $mean] [span $earliest $latest] [signed $fast_mean] \
        [span $fast_earliest $fast_latest] [yes_no [expr {abs($mean - [dict get $group offset]) <= $tolerance}]] \
        [yes_no [expr {$largest <= $limit}]]]
}
say [table [list Group Flops "Plan (ps)" "SS mean (ps)" "SS range (ps)" "FF mean (ps)" "FF range (ps)" \
    "Plan within $tolerance ps" "All within $limit ps"] $rows] ""
paragraph "The specification requires each offset to land within $tolerance ps of its plan at SS, and no offset\
    may exceed $limit ps, so no flop of a group may lie further than that from the unshifted mean. Both columns\
    are judged at SS. At FF every delay of the tree is shorter, and the offsets shrink with it."

# Unshifted reference
say [heading "Unshifted flops" $section_mark] ""
set rows {}
foreach corner {SS FF} figures [list $slow $fast] {
    set reference [dict get $figures reference]
    lappend rows [list $corner [count [dict get $reference count]] [ps [dict get $reference mean]] \
        [ps [dict get $reference earliest]] [ps [dict get $reference latest]] \
        [ps [expr {[dict get $reference latest] - [dict get $reference earliest]}]]]
}
say [table {Corner Flops "Mean (ps)" "Earliest (ps)" "Latest (ps)" "Skew (ps)"} $rows] ""
set skew [expr {[dict get $slow reference latest] - [dict get $slow reference earliest]}]
paragraph "These are the ``core_clk`` flops outside every group, the reference of each offset. Their skew at SS\
    is [ps $skew] ps against the limit of $::env(SKEW_LIMIT) ps. At SS the earliest is\
    [literal [dict get $slow reference earliest_name]] and the latest\
    [literal [dict get $slow reference latest_name]]."

# Groups
set path_kinds {
    in input_ports "input ports to group"
    in srams "SRAMs to group"
    in registers "registers to group"
    out registers "group to registers"
    out srams "group to SRAMs"
    out output_ports "group to output ports"
}

# Worst path of each kind into and out of a group, setup at SS and hold at FF
# A late group gives the paths that end at it more time for setup and less margin for hold, and
# the paths that start at it the reverse. An early group trades the other way.
proc path_rows {name} {
    set rows {}
    set late [expr {[dict get $::slow groups $name offset] > 0}]
    foreach {side kind label} $::path_kinds {
        set setup [dict get $::slow slacks $name $side $kind max]
        set hold [dict get $::fast slacks $name $side $kind min]
        if {![llength $setup] && ![llength $hold]} {
            continue
        }
        set setup_gains [expr {($side eq "in") == $late}]
        foreach check {"setup at SS" "hold at FF"} worst [list $setup $hold] gains [list $setup_gains [expr {!$setup_gains}]] {
            if {![llength $worst]} {
                continue
            }
            lappend rows [list $label $check [expr {$gains ? "gains" : "pays"}] [signed [lindex $worst 0]] \
                "[literal [lindex $worst 1]] to [literal [lindex $worst 2]]"]
        }
    }
    return $rows
}

dict for {name group} $groups {
    say [heading [dict get $titles $name] $::section_mark] ""
    set offset [dict get $group offset]
    set late [expr {$offset > 0}]
    set arrivals [dict get $group arrivals]
    set units [dict get $group units]
    set unit_text ""
    if {[dict size $units] > 1} {
        set sizes [lsort -unique [lmap summary [dict values $units] {dict get $summary count}]]
        if {[llength $sizes] == 1} {
            set unit_text ", [lindex $sizes 0] in each of [dict size $units] units"
        } else {
            set unit_text ", in [dict size $units] units"
        }
    }
    set drivers [dict get $group drivers]
    set masters [join [lmap {master number} [dict get $drivers masters] {string cat $number " " [literal $master]}] {, }]
    if {[dict get $drivers shared] == 0} {
        set shared "which clock no other sink"
    } else {
        set shared "of which [dict get $drivers shared] also clock other sinks"
    }
    paragraph "This group holds the [count [dict get $arrivals count]] ``[dict get $group clock]`` flops that match\
        [join [lmap pattern [dict get $group registers] {literal $pattern}] {, }]$unit_text. They are planned\
        [expr {abs($offset)}] ps [direction $offset]. Their clock pins are driven by [dict get $drivers count] cells\
        ($masters), $shared."
    if {[dict exists $group pays]} {
        set pays [literals [dict get $group pays]]
    } elseif {$late} {
        set pays "paths that start at these registers for setup, and paths that end at them for hold"
    } else {
        set pays "paths that end at these registers for setup, and paths that start at them for hold"
    }
    field "Path that gains" [literals [dict get $group gains]]
    field "Path that pays" $pays
    field Reason [sentence [dict get $group reason]]
    say ""
    if {$late} {
        set trade "A late clock at these registers leaves the paths that end there more time for setup and less\
            margin for hold, and the paths that start there the reverse."
    } else {
        set trade "An early clock at these registers leaves the paths that start there more time for setup and less\
            margin for hold, and the paths that end there the reverse."
    }
    paragraph "$trade The worst path of each kind, setup at SS and hold at FF:"
    say [table {Paths Check Effect "Slack (ps)" "Worst path"} [path_rows $name]] ""

    set rows {}
    foreach corner {SS FF} figures [list $slow $fast] {
        set summary [dict get $figures groups $name arrivals]
        lassign [offsets $summary [unshifted_mean $figures]] mean earliest latest
        lappend rows [list $corner [ps [dict get $summary mean]] [ps [unshifted_mean $figures]] [signed $mean] \
            [signed $earliest] [signed $latest]]
    }
    paragraph "Achieved arrivals, with the offsets from the unshifted mean of each corner:"
    say [table {Corner "Mean arrival (ps)" "Unshifted mean (ps)" "Offset (ps)" "Earliest (ps)" "Latest (ps)"} $rows] ""

    if {[dict size $units] > 1} {
        set rows {}
        dict for {unit summary} $units {
            lassign [offsets $summary [unshifted_mean $slow]] mean earliest latest
            lappend rows [list [literal $unit] [count [dict get $summary count]] [signed $mean] [span $earliest $latest]]
        }
        paragraph "By unit at SS:"
        say [table {Unit Flops "Offset (ps)" "Range (ps)"} $rows] ""
    }
}

# Port registers
# Sign-off measures them from the mean of all flops of their clock, the offset ones included.
say [heading "Port registers" $section_mark] ""
set rows {}
set misses {}
set core_limit [expr {[dict get $slow periods core_clk] * $::env(PORT_SKEW_PERCENT) / 100.0}]
set cfg_limit [expr {[dict get $slow periods cfg_clk] * $::env(PORT_SKEW_PERCENT) / 100.0}]
set port_rows [list core "``core_clk`` registers without an offset" core_flops $core_limit]
dict for {name summary} [dict get $slow ports groups] {
    lappend port_rows [list groups $name] "``core_clk`` [string tolower [dict get $titles $name]]" core_flops $core_limit
}
lappend port_rows cfg "``cfg_clk`` registers" cfg_flops $cfg_limit
foreach {key label mean_key bound} $port_rows {
    set short [expr {[lindex $key 0] eq "groups" ? [string tolower [dict get $titles [lindex $key 1]]] : $label}]
    set row [list $label [count [dict get $slow ports {*}$key count]]]
    set within 1
    foreach corner {SS FF} figures [list $slow $fast] {
        lassign [offsets [dict get $figures ports {*}$key] [dict get $figures $mean_key mean]] mean earliest latest
        lappend row [signed $mean] [span $earliest $latest]
        set largest [expr {max(abs($earliest), abs($latest))}]
        if {$largest > $bound} {
            set within 0
            lappend misses "At $corner the $short lie up to [ps $largest] ps from the mean, [ps [expr {$largest - $bound}]] ps\
                past the limit."
        }
    }
    lappend rows [concat $row [list [ps $bound] [yes_no $within]]]
}
paragraph "The registers on port paths have no offset of their own. The constraints place the port budgets at\
    the mean arrival of the flops of the port's clock, and sign-off holds every register on a port path within\
    $::env(PORT_SKEW_PERCENT)% of the period of that mean at each corner ([ps $core_limit] ps on ``core_clk``,\
    [ps $cfg_limit] ps on ``cfg_clk``). Arrivals from that mean, which counts the offset flops too:"
say [table {Registers Flops "SS mean (ps)" "SS range (ps)" "FF mean (ps)" "FF range (ps)" "Limit (ps)" "Within limit"} \
    $rows] ""
set text "Of the ``core_clk`` registers, [dict get $slow ports scan_only] are on port paths only through the scan\
    data ports, as heads and tails of the scan chains. The functional constraints time those ports on\
    ``core_clk`` as well."
if {[dict size [dict get $slow ports groups]]} {
    set names [join [lmap name [dict keys [dict get $slow ports groups]] {string tolower [dict get $titles $name]}] { and }]
    append text " The $names are on port paths too, so their offset counts against this limit."
}
if {[llength $misses]} {
    append text " [join $misses { }]"
}
paragraph $text

# Clock tree
say [heading "Clock tree" $section_mark] ""
set labels {
    "core_clk sinks, flops and SRAM clock pins"
    "core_clk mean arrival, all sinks (ps)"
    "core_clk insertion delay, latest sink (ps)"
    "latest sink"
    "latest sink without an offset (ps)"
    "SRAM clock pins, arrival (ps)"
    "SRAM clock pins, from the unshifted mean (ps)"
    "cfg_clk sinks"
    "cfg_clk mean arrival (ps)"
    "cfg_clk mean against core_clk mean (ps)"
}
set columns {}
foreach figures [list $slow $fast] {
    set core [dict get $figures core_sinks]
    set srams [dict get $figures srams]
    set cfg [dict get $figures cfg_sinks]
    lassign [offsets $srams [unshifted_mean $figures]] - sram_earliest sram_latest
    lappend columns [list [count [dict get $core count]] [ps [dict get $core mean]] [ps [dict get $core latest]] \
        [literal [dict get $core latest_name]] [ps [dict get $figures core_unshifted_sinks latest]] \
        "[ps [dict get $srams earliest]] to [ps [dict get $srams latest]]" [span $sram_earliest $sram_latest] \
        [count [dict get $cfg count]] [ps [dict get $cfg mean]] [signed [expr {[dict get $cfg mean] - [dict get $core mean]}]]]
}
set rows {}
foreach label $labels slow_value [lindex $columns 0] fast_value [lindex $columns 1] {
    lappend rows [list [literals $label] $slow_value $fast_value]
}
say [table {Figure SS FF} $rows] ""
set insertion [dict get $slow core_sinks latest]
set match [expr {[dict get $slow cfg_sinks mean] - [dict get $slow core_sinks mean]}]
if {$insertion <= $::env(INSERTION_LIMIT)} {
    set insertion_verdict "which meets the limit"
} else {
    set insertion_verdict "[ps [expr {$insertion - $::env(INSERTION_LIMIT)}]] ps over the limit"
}
set latest_text ""
if {[dict get $slow core_sinks latest_name] ne [dict get $slow core_unshifted_sinks latest_name]} {
    set latest_text " The latest sink is a flop with a scheduled offset, and the latest one without an offset\
        arrives at [ps [dict get $slow core_unshifted_sinks latest]] ps."
}
paragraph "The specification limits the ``core_clk`` insertion delay to $::env(INSERTION_LIMIT) ps at SS and\
    wants the ``cfg_clk`` mean within $::env(CLOCK_MATCH_LIMIT) ps of the ``core_clk`` mean. At SS the latest sink\
    arrives at [ps $insertion] ps, ${insertion_verdict}.$latest_text The two means lie [ps [expr {abs($match)}]] ps\
    apart, which [expr {abs($match) <= $::env(CLOCK_MATCH_LIMIT) ? "meets" : "misses"}] the limit. The SRAM clock pins\
    have no scheduled offset and hang on the tree of the unshifted flops."

# Stage groups of the timing report
say [heading "Critical stages" $section_mark] ""
set rows {}
dict for {stage setup} [dict get $slow stages] {
    lappend rows [list [literal $stage] [count [dict get $setup endpoints]] [signed [dict get $setup setup]] \
        [signed [dict get $fast stages $stage hold]]]
}
paragraph "The timing report groups the paths of the critical stages by name. Their worst slacks on this layout,\
    in the same sessions as the figures above:"
say [table {Stage Endpoints "Setup at SS (ps)" "Hold at FF (ps)"} $rows] ""

# Copied clock gates
if {[dict exists $slow gates]} {
    set gates [dict get $slow gates]
    say [heading "Copied clock gates" $section_mark] ""
    set rows {}
    dict for {kind summary} [dict get $gates kinds] {
        lappend rows [list [literal $kind] [count [dict get $summary netlist]] [count [dict get $summary layout]] \
            [count [dict get $summary count]] [ps [dict get $summary mean]] [ps [dict get $summary latest]] \
            [signed [expr {round(10 * ([dict get $summary mean] - [unshifted_mean $slow])) / 10.0}]]]
    }
    set ungated [dict get $gates ungated]
    lappend rows [list "no clock gate" - - [count [dict get $ungated count]] [ps [dict get $ungated mean]] \
        [ps [dict get $ungated latest]] [signed [expr {round(10 * ([dict get $ungated mean] - [unshifted_mean $slow])) / 10.0}]]]
    paragraph "With ``CLOCK_GATE_COPIES`` at 1 the clock tree stage lets the tree builder copy clock gates, so\
        that each copy clocks a local group of the registers behind its gate. The [count [dict get $gates netlist]]\
        gates of the synthesized netlist became [count [dict get $gates layout]]. The flops without an offset, by\
        the kind of gate nearest above their clock pins, at SS:"
    say [table {Gate "Netlist gates" "Layout gates" Flops "Mean (ps)" "Latest (ps)" "From the unshifted mean (ps)"} $rows] ""
    set spread [lmap summary [concat [dict values [dict get $gates kinds]] [list $ungated]] {dict get $summary mean}]
    set width [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]
    paragraph "The means of the kinds lie within [ps $width] ps of each other. Without the copies the builder\
        needed two or three levels below each reorder-buffer slot gate, whose registers spread over the crossbar,\
        and on the layout of run 33 sign-off's SS parasitics put the latest sink at 376.0 ps (run 36)."
}

# Offsets of the earlier plan
if {$::env(SKEW_REMOVED_GROUPS)} {
    say [heading "Groups removed" $section_mark] ""
    set closes "closes without it"
    if {[dict exists $slow stages bank_to_slot]} {
        set closes "closes without it, at [signed [dict get $slow stages bank_to_slot setup]] ps of setup slack at SS"
    }
    paragraph "The earlier plan had two more groups, which the clock tree no longer builds. The bank result\
        registers (``*u_bank.res_*``) were clocked 120 ps early for the stage from them to the reorder-buffer data\
        slots (``bank_to_slot``). With the current clock tree that stage $closes. Each picosecond of that early\
        offset had also added a picosecond of ``core_clk`` insertion delay, whose limit is $::env(INSERTION_LIMIT)\
        ps at SS, so the offset was removed."
    paragraph "The core port registers were clocked 20 ps early. That offset only kept them on the clock mean,\
        which the early bank result registers had pulled down, and it was removed with them."
}

set out [open $::env(SKEW_DOC) w]
puts $out [join [lrange $document 0 end-1] \n]
close $out
puts "skew schedule: [dict size $groups] groups written to $::env(SKEW_DOC)"
