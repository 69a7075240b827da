# Read-back of the abstract: outline, pin edges and layers, supply pins, obstructions

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    error "no macro $::env(TOP) in $::env(VIEW_LEF)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc microns {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

# Die and signal pins of the final layout
# Each signal pin's shape is kept as its layer and centre in the die's coordinates.
set def [open $::env(DIE_DEF)]
set def_pins {}
set section ""
while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x0 die_y0 die_x1 die_y1
    if {[regexp {^PINS \d+ ;} $line]} {
        set section pins
        continue
    }
    if {$section ne "pins"} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) } $line -> pin_name]} {
        set pin_layer ""
        set pin_use SIGNAL
    }
    regexp {\+ USE (\S+)} $line -> pin_use
    if {$pin_layer eq "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> pin_layer x0 y0 x1 y1]} {
        set offset_x [expr {($x0 + $x1) / 2.0}]
        set offset_y [expr {($y0 + $y1) / 2.0}]
    }
    if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient] && $pin_use eq "SIGNAL"} {
        if {$orient ne "N" && ($offset_x != 0 || $offset_y != 0)} {
            error "$pin_name in $::env(DIE_DEF) has an off-centre shape in orientation $orient, which this check does not turn"
        }
        dict set def_pins $pin_name [list $pin_layer [expr {$x + $offset_x - $die_x0}] [expr {$y + $offset_y - $die_y0}]]
    }
}
close $def
if {![dict size $def_pins]} {
    error "no signal pins in $::env(DIE_DEF)"
}
if {![info exists def_units] || ![info exists die_x1]} {
    error "no units or die area in $::env(DIE_DEF)"
}
if {$def_units != $units} {
    error "$::env(DIE_DEF) counts $def_units units a micron, the LEF $units"
}
set width [$master getWidth]
set height [$master getHeight]
puts "outline [microns $width] x [microns $height] um, die [microns [expr {$die_x1 - $die_x0}]] x [microns [expr {$die_y1 - $die_y0}]] um"
if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
    fail "outline differs from the die"
}
if {[llength $::env(CORE_AREA)] != 4} {
    error "CORE_AREA is not a box: $::env(CORE_AREA)"
}
lassign [lmap value $::env(CORE_AREA) {expr {round($value * $units)}}] core_x0 core_y0 core_x1 core_y1
set core_x0 [expr {$core_x0 - $die_x0}]
set core_x1 [expr {$core_x1 - $die_x0}]
set core_y0 [expr {$core_y0 - $die_y0}]
set core_y1 [expr {$core_y1 - $die_y0}]

# Edge, layer and span of each signal pin, as the floorplan places them in its core
# Each pipe has a quarter of the core's height on the west and east edges, pipe 0 northmost.
# The other pins stand on the north edge within the span around the core's middle.
set pipes 4
set band [expr {($core_y1 - $core_y0) / $pipes}]
set middle [expr {$core_x0 + ($core_x1 - $core_x0) / 2}]
set span [expr {round($::env(NORTH_PIN_SPAN) * $units)}]
set bits {}
foreach term [$master getMTerms] {
    if {[regexp {^(req_index|rsp_data)\[(\d+)\]$} [$term getName] -> bus bit]} {
        dict set bits $bus [expr {[dict exists $bits $bus] ? max([dict get $bits $bus], $bit + 1) : $bit + 1}]
    }
}
if {[dict size $bits] != 2} {
    error "no req_index or rsp_data pins in $::env(VIEW_LEF)"
}
proc expected {name} {
    global bits pipes core_y1 band middle span
    if {[regexp {^req_(valid|ready)\[(\d+)\]$} $name -> - pipe]} {
        set edge west
    } elseif {[regexp {^req_index\[(\d+)\]$} $name -> bit]} {
        set edge west
        set pipe [expr {$bit / ([dict get $bits req_index] / $pipes)}]
    } elseif {[regexp {^rsp_(valid|uncorrectable)\[(\d+)\]$} $name -> - pipe]} {
        set edge east
    } elseif {[regexp {^rsp_data\[(\d+)\]$} $name -> bit]} {
        set edge east
        set pipe [expr {$bit / ([dict get $bits rsp_data] / $pipes)}]
    } else {
        return [list north $::env(PIN_LAYER_VERTICAL) [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] north]
    }
    set top [expr {$core_y1 - $pipe * $band}]
    return [list $edge $::env(PIN_LAYER_HORIZONTAL) [expr {$top - $band}] $top "$edge, pipe $pipe"]
}

set names {}
set groups {}
set lef_pins {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend names $name
    lassign [expected $name] edge layer low high group
    set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
    if {![llength $boxes]} {
        fail "$name has no shape"
        continue
    }
    set touched {}
    foreach box $boxes {
        set box_layer [[$box getTechLayer] getName]
        if {$box_layer ne $layer} {
            fail "$name has a shape on $box_layer, the floorplan places it on $layer"
        }
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
            fail "$name reaches outside the outline"
        }
        if {[$box xMin] == 0} { lappend touched west }
        if {[$box xMax] == $width} { lappend touched east }
        if {[$box yMin] == 0} { lappend touched south }
        if {[$box yMax] == $height} { lappend touched north }
        set centre [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {$centre < $low || $centre > $high} {
            fail "$name at [microns $centre] um, the floorplan places it between [microns $low] and [microns $high] um on the $edge edge"
        }
        dict lappend groups $group [list $name $box_layer $centre]
    }
    set touched [lsort -unique $touched]
    if {$touched ne $edge} {
        fail "$name touches the edges {$touched}, the floorplan places it on the $edge edge"
    }
    set box [lindex $boxes 0]
    dict set lef_pins $name [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Pins against the layout
# Each signal pin must stand where the final layout has it, on the same layer, so that the
# abstract keeps the layout's order of pins along every edge.
set moved 0
dict for {name place} $lef_pins {
    if {![dict exists $def_pins $name]} {
        fail "$name is not a pin of the layout"
        incr moved
        continue
    }
    lassign $place layer x y
    lassign [dict get $def_pins $name] def_layer def_x def_y
    if {$layer ne $def_layer || $x != $def_x || $y != $def_y} {
        fail "$name at [microns $x], [microns $y] um on $layer, the layout has it at [microns $def_x], [microns $def_y] um on $def_layer"
        incr moved
    }
}
foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} {
        fail "the layout's pin $name is missing"
        incr moved
    }
}
puts "signal pins at the layout's places: [expr {[dict size $lef_pins] - $moved}] of [dict size $def_pins]"

# Pins by edge and pipe, with the layers and the span of their centres
puts "signal pins [llength $names]"
foreach group [lsort [dict keys $groups]] {
    set shapes [dict get $groups $group]
    set along [lmap shape $shapes {lindex $shape 2}]
    puts [format "  %-13s %4d  %s  %s to %s um" $group [llength [lsort -unique [lmap shape $shapes {lindex $shape 0}]]] \
        [lsort -unique [lmap shape $shapes {lindex $shape 1}]] \
        [microns [tcl::mathfunc::min {*}$along]] [microns [tcl::mathfunc::max {*}$along]]]
}

# Supply pins
set supply_layers $::env(SUPPLY_PIN_LAYERS)
foreach supply {VDD VSS} {
    set term [$master findMTerm $supply]
    if {$term eq "NULL" || [$term getSigType] ni {POWER GROUND}} {
        fail "no supply pin $supply"
        continue
    }
    set layers [lsort -unique [lmap box [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]] {
        [$box getTechLayer] getName
    }]]
    puts "supply pin $supply on $layers"
    if {$layers ne [lsort $supply_layers]} {
        fail "$supply is on {$layers}, the power grid puts it on {$supply_layers}"
    }
}

# Obstructions
# Each signal layer must be closed over the whole outline, and no supply layer closed at all.
set closed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $supply_layers} {
        fail "obstruction on the supply layer $layer"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend closed $layer
    }
}
foreach layer $::env(OBSTRUCTED_LAYERS) {
    if {$layer ni $closed} {
        fail "$layer is not closed over the outline"
    }
}
puts "closed over the outline: [lsort -unique $closed]"

# Pin names for the check of the timing models
set list [open $::env(PIN_LIST) w]
puts $list [join [lsort $names] \n]
close $list

if {$failures} {
    puts "FAIL abstract: $failures faults"
    exit 1
}
puts "PASS abstract"
