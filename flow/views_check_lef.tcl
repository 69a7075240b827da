# Read-back of the abstract: outline, pins and their edges

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    puts "FAIL no macro $::env(TOP) in $::env(VIEW_LEF)"
    exit 1
}
set failures 0

# Outline against the die of the final layout
set def [open $::env(DIE_DEF)]
while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $def
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
puts [format "outline %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {double($width) / $units}] [expr {double($height) / $units}] $die_width $die_height]
if {abs(double($width) / $units - $die_width) > 0.001 || abs(double($height) / $units - $die_height) > 0.001} {
    puts "FAIL outline differs from the die"
    incr failures
}

# Signal pins
# A pin counts for an edge where one of its shapes touches it; the chip's router reaches it there.
set names {}
set supplies {}
array set edge_count {west 0 east 0 south 0 north 0}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    lappend names $name
    set edges {}
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                puts "FAIL $name reaches outside the outline"
                incr failures
            }
            if {[$box xMin] == 0} { lappend edges west }
            if {[$box xMax] == $width} { lappend edges east }
            if {[$box yMin] == 0} { lappend edges south }
            if {[$box yMax] == $height} { lappend edges north }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
        puts "FAIL $name touches [llength $edges] edges ([join $edges {, }]) on [lsort -unique $layers]"
        incr failures
        continue
    }
    incr edge_count($edges)
    lappend edge_layers($edges) {*}$layers
}
puts "signal pins [llength $names]"
foreach edge {west east south north} {
    set layers [expr {[info exists edge_layers($edge)] ? [lsort -unique $edge_layers($edge)] : {}}]
    puts [format "  %-6s %4d  %s" $edge $edge_count($edge) [join $layers " "]]
}

# Supply pins
puts "supply pins [lsort $supplies]"
foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
        puts "FAIL no supply pin $supply"
        incr failures
    }
}

# Pin names for the check of the timing models
set list [open $::env(PIN_LIST) w]
puts $list [join [lsort $names] \n]
close $list

if {$failures} {
    puts "FAIL abstract: $failures faults"
    exit 1
}
puts "PASS abstract"
