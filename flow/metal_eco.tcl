# Metal-only ECO of nht: the netlist patch on the final layout, routed on the ECO layers alone

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
source [file dirname [info script]]/netlist_patch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RESULT_DIR)/metal_eco.txt w]

# Patch
set patch [apply_netlist_patch $block $::env(ECO_PATCH) $::env(SPARE_MIX)]
set changed [dict get $patch changed]
puts $report "Spares taken"
puts $report [format "%-22s %-22s %-12s %-40s %9s" spare cell region joins distance_um]

# Each spare is measured to the nearest cell on the nets of its pins.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {name cell} [dict get $patch taken] {
    set spare [$block findInst $name]
    lassign [inst_centre $spare] x y
    set nearest ""
    set distance ""
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_low_* [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $spare || [string match spare_* [$inst getName]]} { continue }
            lassign [inst_centre $inst] ox oy
            set d [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
                set nearest [$inst getName]
            }
        }
    }
    regexp {^spare_(.*)_[0-9]+$} $name -> region
    puts $report [format "%-22s %-22s %-12s %-40s %9.1f" $name $cell $region $nearest $distance]
}

# Changed nets lose their wires.
puts $report "\nNets changed: [llength $changed]"
foreach name $changed {
    set net [$block findNet $name]
    puts $report "  $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(RESULT_DIR)/patched.def
write_verilog $::env(RESULT_DIR)/patched.v

# Held wiring
# The router moves neighbouring wires as it sees fit, so every other net becomes a special net
# with its shapes as fixed special wires. The router then routes the changed nets alone, and
# the splice into the patched DEF takes their wires only.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts $report "Nets held as special wiring: $held"

# Route the changed nets
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -verbose
lassign [split $::env(ECO_ROUTE_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(RESULT_DIR)/metal_eco_drc.rpt -verbose 1
write_def $::env(RESULT_DIR)/routed_nets.def

close $report
