# Floorplan of nht

# Netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area to be placed
# Flops count at the size of their scan twin, which replaces them below.
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(MACRO_MASTER)} {
        lappend macros $inst
        incr macro_area [expr {[$master getWidth] * [$master getHeight]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]
puts [format "floorplan: cells with scan %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# Outline
# The die and core are fixed at RTL freeze (the plan, Floorplan); the utilization that they
# give this netlist is reported for the floorplan check. Before the freeze DIE_AREA is empty,
# and the core is drawn around cells and macros at CORE_UTILIZATION, CORE_ASPECT times wider
# than tall, on whole rows and sites CORE_MARGIN inside the die.
proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
if {$::env(DIE_AREA) ne ""} {
    initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
} else {
    foreach lib [$db getLibs] {
        if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
            set site [$lib findSite $::env(PLACE_SITE)]
        }
    }
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) * $dbu * $dbu}]
    set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
    set margin_x [expr {round($::env(CORE_MARGIN) * $dbu / $site_width) * $site_width}]
    set margin_y [expr {round($::env(CORE_MARGIN) * $dbu / $row_height) * $row_height}]
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area [list 0 0 [microns [expr {$core_width + 2 * $margin_x}]] [microns [expr {$core_height + 2 * $margin_y}]]] \
        -core_area [list [microns $margin_x] [microns $margin_y] \
            [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set margin_x [$core xMin]
set margin_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site_width [[$lib findSite $::env(PLACE_SITE)] getWidth]
    }
}
set die [$block getDieArea]
puts [format "floorplan: die %s x %s um, core %s x %s um, utilization %.1f%%" \
    [microns [$die dx]] [microns [$die dy]] [microns $core_width] [microns $core_height] \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ($core_width * double($core_height))}]]

# SRAM banks
# Banks 0 to N/2-1 form the north row, west to east, the rest the south row. All signal pins of
# the SRAM lie on its west edge in R0, so the first bank of each pair is mirrored (MY) and the
# pair faces one shared channel, which holds the queues, arbiter and result register of both.
# Pairs stand back to back, and everything east of the banks is left to the return crossbar.
# The placer puts the four reorder buffers there unaided, pipe 0 north, next to their pins. Held
# in four stacked bands instead, they drew every bank bus into one column at the bands' west
# edge, and global routing overflowed 54,000 edges against 37 (runs/03_crossbar.rst).
# With an odd count the last bank of a row stands alone at the east end, mirrored so that its
# pins face east: its result bus then leaves towards the reorder buffers without crossing an
# SRAM, and the buses of the other banks cross one SRAM fewer than with the lone bank in the west.
set banks {}
foreach inst $macros {
    if {![regexp {([0-9]+)} [$inst getName] -> bank]} {
        error "floorplan: no bank number in [$inst getName]"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != $::env(NUM_BANKS)} {
    error "floorplan: [dict size $banks] banks found, NUM_BANKS is $::env(NUM_BANKS)"
}
set columns [expr {$::env(NUM_BANKS) / 2}]
set master [[lindex $macros 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu / $site_width) * $site_width}]
set ingress_width [expr {round($::env(INGRESS_WIDTH) * $dbu / $site_width) * $site_width}]
if {$core_height < 2 * $macro_height + 2 * $halo + 14 * $dbu} {
    error "floorplan: core of [microns $core_height] um is too low for two rows of SRAM"
}

set offsets {}
set orients {}
set x $ingress_width
for {set column 0} {$column < $columns} {incr column} {
    if {$column % 2 == 0} {
        lappend orients MY
        lappend offsets $x
        incr x [expr {$macro_width + $channel}]
    } else {
        lappend orients R0
        lappend offsets $x
        incr x $macro_width
    }
}
if {$core_width - $x < 14 * $dbu} {
    error "floorplan: no room east of the banks for the reorder buffers"
}

# Each row of banks is moved onto the pitch of the pin layer's tracks, counted from a pin centre,
# so that every SRAM pin sits on a track.
set pin_layer [[$db getTech] findLayer $::env(MACRO_PIN_LAYER)]
set tracks [$block findTrackGrid $pin_layer]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
set pin_box [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry]
set pin_centre [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]
proc on_track {y origin pitch centre} {
    return [expr {$origin - $centre + (($y + $centre - $origin) / $pitch) * $pitch}]
}

set core_middle [expr {$margin_x + $core_width / 2}]
set north_y [on_track [expr {$margin_y + $core_height - $macro_height}] $track_origin $track_pitch $pin_centre]
# The south row stands MACRO_EDGE_GAP above the core's edge: flush with it, the wires to its
# lowest pins had only the die margin below, and global routing overflowed there.
set south_y [on_track [expr {$margin_y + round($::env(MACRO_EDGE_GAP) * $dbu) + $track_pitch - 1}] \
    $track_origin $track_pitch $pin_centre]
dict for {bank inst} $banks {
    set column [expr {$bank % $columns}]
    set y [expr {$bank < $columns ? $north_y : $south_y}]
    set x [expr {$margin_x + [lindex $offsets $column]}]
    $inst setOrient [lindex $orients $column]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "floorplan: bank $bank [$inst getName] at [microns $x] [microns $y] [lindex $orients $column]"
}

# Mouth of the band between the rows
# The result buses that run east in the band between the SRAM rows enter the crossbar between
# the two lone banks. A soft blockage keeps the placer's cells out of that gap, which global
# routing otherwise found overfull on M2 to M6.
if {$columns % 2} {
    set lone_x [expr {$margin_x + [lindex $offsets end]}]
    set blockage [odb::dbBlockage_create $block [expr {$lone_x - $halo}] \
        [expr {$south_y + $macro_height + $halo}] [expr {$lone_x + $macro_width + $channel}] \
        [expr {$north_y - $halo}]]
    $blockage setSoft

    # The pins of the lone banks face the crossbar, and the wires into them meet the buses leaving
    # the mouth at the banks' inner corners. A strip along each pin face is kept free as well.
    set face [expr {round($::env(LONE_FACE_WIDTH) * $dbu)}]
    foreach y [list $south_y $north_y] {
        set strip [odb::dbBlockage_create $block [expr {$lone_x + $macro_width}] $y \
            [expr {$lone_x + $macro_width + $halo + $face}] [expr {$y + $macro_height}]]
        $strip setSoft
    }
} else {
    # With an even count every row ends in a pair, so the result buses of a whole row cross its
    # last SRAM on M6 and come down at that SRAM's east face into the crossbar, while the buses
    # in the band between the rows pass over the last pair's logic. The band over the last pair
    # and one channel beyond it, and a strip along each east face, are kept free of cells.
    set pair_x [expr {$margin_x + [lindex $offsets end-1]}]
    set end_x [expr {$margin_x + [lindex $offsets end] + $macro_width}]
    set blockage [odb::dbBlockage_create $block [expr {$pair_x - $halo}] \
        [expr {$south_y + $macro_height + $halo}] [expr {$end_x + $channel}] [expr {$north_y - $halo}]]
    $blockage setSoft
    set face [expr {round($::env(LONE_FACE_WIDTH) * $dbu)}]
    foreach y [list $south_y $north_y] {
        set strip [odb::dbBlockage_create $block $end_x $y [expr {$end_x + $halo + $face}] [expr {$y + $macro_height}]]
        $strip setSoft
    }

    # The last channel also sends its wires to the crossbar past the pin face of the row's last
    # SRAM, and in the south row under it. A strip along that pin face, down to the core's edge
    # in the south row, is kept free as well.
    set pin_x [expr {$end_x - $macro_width}]
    foreach {bottom top} [list $margin_y [expr {$south_y + $macro_height}] $north_y [expr {$north_y + $macro_height}]] {
        set strip [odb::dbBlockage_create $block [expr {$pin_x - $halo - $face}] $bottom $pin_x $top]
        $strip setSoft
    }
    # Under the south row's last SRAM those wires run east between the SRAM and the core's edge.
    # With the clock gates copied, the cells that the placer, the tree and the repair had put
    # there took the last tracks, and gcell edges overflowed by one track. The rows below the
    # SRAM, from its pin-face strip to its east-face strip, are cut out, so that no cell stands
    # there.
    set cut_x0 [expr {$pin_x - $halo - $face}]
    set cut_x1 [expr {$end_x + $halo + $face}]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $south_y || [$box xMin] >= $cut_x1 || [$box xMax] <= $cut_x0} {
            continue
        }
        set row_site [$row getSite]
        set step [$row getSpacing]
        set row_x [$box xMin]
        set name [$row getName]
        set pieces {}
        set west_sites [expr {($cut_x0 - $row_x) / $step}]
        if {$west_sites > 0} {
            lappend pieces ${name}_west $row_x $west_sites
        }
        set east_x [expr {$row_x + (($cut_x1 - $row_x + $step - 1) / $step) * $step}]
        set east_sites [expr {([$box xMax] - $east_x) / $step}]
        if {$east_sites > 0} {
            lappend pieces ${name}_east $east_x $east_sites
        }
        set y [$box yMin]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        foreach {piece x sites} $pieces {
            odb::dbRow_create $block $piece $row_site $x $y $orient $direction $sites $step
        }
        incr cut
    }
    puts "floorplan: $cut rows cut under bank [expr {$::env(NUM_BANKS) - 1}] from [microns $cut_x0] to [microns $cut_x1]"
}

# Rows and taps
# Row pieces under 14 um beside a macro would get no tap, so they are dropped.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO) \
    -row_min_width 14

# Pins
# Requests enter on the west edge and results leave on the east edge, pipe 0 northmost.
# The rest stands on the north edge around its middle.
set pipes 4
set band [expr {$core_height / $pipes}]
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
    set top [expr {$margin_y + $core_height - $pipe * $band}]
    set bottom [expr {$top - $band}]
    set west [list req_valid\[$pipe\] req_ready\[$pipe\]]
    for {set bit 0} {$bit < 13} {incr bit} {
        lappend west req_index\[[expr {13 * $pipe + $bit}]\]
    }
    set east [list rsp_valid\[$pipe\] rsp_uncorrectable\[$pipe\]]
    for {set bit 0} {$bit < 57} {incr bit} {
        lappend east rsp_data\[[expr {57 * $pipe + $bit}]\]
    }
    set_io_pin_constraint -pin_names $west -region left:[microns $bottom]-[microns $top]
    set_io_pin_constraint -pin_names $east -region right:[microns $bottom]-[microns $top]
}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![regexp {^(req|rsp)_} [$bterm getName]]} {
        lappend north [$bterm getName]
    }
}
set span [expr {round($::env(NORTH_PIN_SPAN) * $dbu)}]
set_io_pin_constraint -pin_names $north \
    -region top:[microns [expr {$core_middle - $span / 2}]]-[microns [expr {$core_middle + $span / 2}]]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
# A grade that takes another level's place on the chip has that level's pins instead.
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
    source [file dirname [info script]]/pin_places.tcl
}

# Cells by unit, before the scan swap
source [file dirname [info script]]/report_units.tcl
report_units $::env(RESULT_DIR)/units.txt

# Scan swap
puts "floorplan: [swap_scan_flops $::env(SCAN_ENABLE)] flops swapped for scan flops"

write_db $::env(RESULT_DIR)/floorplan.odb
write_def $::env(RESULT_DIR)/floorplan.def
