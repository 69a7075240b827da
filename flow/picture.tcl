# Picture of a stage from its DEF: cells by unit, spare cells, SRAMs and the upper levels of the clock trees

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
file delete $::env(PICTURE_PNG)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
set clock_net_count [expr {[info exists ::env(PICTURE_CLOCK_NETS)] ? $::env(PICTURE_CLOCK_NETS) : 250}]

# Units
# Each unit has a highlight group of the viewer, the colour of that group for the legend, its
# legend text and the name patterns of its registers.
set units {
    ingress       {0 green        "ingress"                 {g_ingress*}}
    crossbar      {2 cyan         "return crossbar"         {g_rob*.u_rob.slot*}}
    rob           {7 blue         "reorder buffers"         {g_rob*}}
    bank          {3 magenta      "bank channels"           {g_bank*}}
    table_port    {4 red          "table port"              {u_table_port*}}
    configuration {6 dark_magenta "AXI slave and top"       {*}}
    sram          {5 dark_green   "SRAMs, by bank"          {}}
    clock         {1 yellow       "clock trees"             {}}
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                  [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]}]
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Registers, clock gates and SRAMs keep their RTL names, which give the unit. Synthesis flattened
# the logic between them, so every other cell takes the unit of the nearest register that it
# feeds, and a cell that feeds none, such as an output buffer, that of the cell driving it.
set unit_of {}
set queue {}
set spares {}
set spares_taken {}
# Spares that the netlist patches of metal-only changes take get a mark of their own.
set taken_names {}
if {[info exists ::env(PICTURE_PATCHES)]} {
    foreach file $::env(PICTURE_PATCHES) {
        set patch [open $file]
        foreach line [split [read $patch] \n] {
            if {[regexp {^use\s+(\S+)} $line -> name]} {
                lappend taken_names $name
            }
        }
        close $patch
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || ![$inst isPlaced]} {
        continue
    }
    # Spare cells and their ties belong to no unit and get a mark of their own.
    if {[string match spare_* [$inst getName]]} {
        if {![string match spare_tie_* [$inst getName]]} {
            set box [$inst getBBox]
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            if {[$inst getName] in $taken_names} {
                lappend spares_taken {*}$centre
            } else {
                lappend spares {*}$centre
            }
        }
        continue
    }
    if {[$master isBlock]} {
        dict set unit_of $inst sram
        lappend queue $inst
        continue
    }
    if {[drives_clock $inst] && ![string match ICG* [$master getName]]} {
        dict set unit_of $inst clock
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string first . $name] < 0 && ![$master isSequential]} {
        continue
    }
    foreach {unit entry} $units {
        foreach pattern [lindex $entry 3] {
            if {[string match $pattern $name] && ![dict exists $unit_of $inst]} {
                dict set unit_of $inst $unit
                lappend queue $inst
            }
        }
    }
}

# Backward from the registers and SRAMs
set seen_nets {}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [string map {sram bank} [dict get $unit_of $inst]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets $net]} {
                continue
            }
            dict set seen_nets $net 1
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![dict exists $unit_of $source] && ![physical_only [$source getMaster]]} {
                    dict set unit_of $source $unit
                    lappend next $source
                }
            }
        }
    }
    set queue $next
}

# Forward into the cells that feed no register
set queue [dict keys $unit_of]
set seen_nets {}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [string map {sram bank} [dict get $unit_of $inst]]
        if {$unit eq "clock"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen_nets $net]} {
                continue
            }
            dict set seen_nets $net 1
            foreach load [$net getITerms] {
                set sink [$load getInst]
                if {![dict exists $unit_of $sink] && ![physical_only [$sink getMaster]]} {
                    dict set unit_of $sink $unit
                    lappend next $sink
                }
            }
        }
    }
    set queue $next
}

set counts {}
dict for {inst unit} $unit_of {
    dict incr counts $unit
}
foreach unit [dict keys $units] {
    puts "picture: [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}] cells in $unit"
}
puts "picture: [expr {[llength $spares] / 2}] spare cells free, [expr {[llength $spares_taken] / 2}] taken"

# Clock nets
# A net's level counts the clock cells between it and its root. Whole levels are drawn from the
# roots down to about PICTURE_CLOCK_NETS nets, because the lower levels would cover the crossbar
# and hide the shape of the trees.
proc clock_level {net} {
    if {[dict exists $::clock_levels $net]} {
        return [dict get $::clock_levels $net]
    }
    set level 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            set upstream [$input getNet]
            if {[$input isInputSignal] && $upstream ne "NULL" && [$upstream getSigType] eq "CLOCK"} {
                set level [expr {max($level, [clock_level $upstream] + 1)}]
            }
        }
    }
    dict set ::clock_levels $net $level
    return $level
}

set clock_levels {}
set by_level {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict lappend by_level [clock_level $net] $net
    }
}
set clock_nets {}
set lowest 0
foreach level [lsort -integer [dict keys $by_level]] {
    set nets [dict get $by_level $level]
    if {[llength $clock_nets] && [llength $clock_nets] + [llength $nets] > $clock_net_count} {
        break
    }
    lappend clock_nets {*}$nets
    set lowest $level
}
if {[llength $clock_nets]} {
    puts "picture: [llength $clock_nets] of [dict size $clock_levels] clock nets drawn, levels 0 to $lowest"
} else {
    puts "picture: no clock net"
}

# Bank numbers and legend
# The legend stands in a strip below the die, in two rows of five.
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set micron_per_pixel [expr {$die_width / $width}]
set legend_height [expr {90 * $micron_per_pixel}]
set banks {}
dict for {inst unit} $unit_of {
    if {$unit eq "sram" && [regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bank]} {
        set box [$inst getBBox]
        lappend banks [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $bank
    }
}

# The viewer takes highlights and labels only once its window exists, even without a screen.
proc draw_picture {} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            set visible [expr {[info exists ::env(PICTURE_LAYERS)] && [$layer getName] in $::env(PICTURE_LAYERS)}]
            gui::set_display_controls "Layers/[$layer getName]" visible $visible
        }
    }
    foreach control {Nets/Signal Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins} {
        gui::set_display_controls $control visible false
    }

    dict for {inst unit} $::unit_of {
        gui::highlight_inst [$inst getName] [lindex [dict get $::units $unit] 0]
    }
    # Selected nets are drawn opaque, highlighted ones half transparent.
    foreach net $::clock_nets {
        gui::selection_add_net [$net getName]
    }

    foreach {x y bank} $::banks {
        gui::add_label $x $y $bank center white 14
    }
    foreach {x y} $::spares {
        gui::add_label $x $y "\u25a0" center orange 7
    }
    foreach {x y} $::spares_taken {
        gui::add_label $x $y "\u25c6" center white 13
    }
    set column 0
    set legend [lmap {unit entry} $::units {list "\u2588\u2588" [lindex $entry 1] [lindex $entry 2]}]
    lappend legend [list "\u25a0" orange "spare cells"]
    if {[llength $::spares_taken]} {
        lappend legend [list "\u25c6" white "spares taken"]
    }
    foreach entry $legend {
        lassign $entry mark colour text
        set x [expr {(4 + 200 * ($column % 5)) * $::micron_per_pixel}]
        set y [expr {-(0.3 + 0.4 * ($column / 5)) * $::legend_height}]
        gui::add_label $x $y $mark "left center" $colour 14
        gui::add_label [expr {$x + 34 * $::micron_per_pixel}] $y $text "left center" white 13
        incr column
    }

    save_image -area [list 0 [expr {-$::legend_height}] $::die_width $::die_height] -width $::width $::env(PICTURE_PNG)
}

gui::show draw_picture false
if {![file exists $::env(PICTURE_PNG)]} {
    puts "ERROR picture: no image written to $::env(PICTURE_PNG)"
    exit 1
}
