# Abstract, netlist and parasitics of one level for the chip

read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]
set supply_layers $::env(SUPPLY_PIN_LAYERS)

# Supply layers
# The abstract leaves the supply layers open outside the VDD and VSS pins, so that the chip's
# grid can reach them. That holds only while those layers carry the supply pins and nothing else.
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in $supply_layers} {
                lappend pin_boxes [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set stray 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in $supply_layers} {
                incr stray
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
            set inside 0
            foreach pin $pin_boxes {
                lassign $pin pin_net x0 y0 x1 y1
                if {$pin_net eq [$net getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0 \
                        && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr stray
            }
        }
    }
}
if {$stray || ![llength $pin_boxes]} {
    error "views: $stray shapes on $supply_layers outside the supply pins, [llength $pin_boxes] supply pin shapes"
}

# Abstract
# Every layer in use is closed over the whole die, then the supply layers are opened again.
# The header replaces the writer's own, so that the committed copy can equal the built one.
set lef_file $::env(VIEWS_DIR)/$::env(VIEWS_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file.part
set in [open $lef_file.part]
set out [open $lef_file w]
puts $out "# Abstract of $::env(TOP), written by $::env(VIEWS_COMMAND) (flow/views.tcl) from the final layout; do not edit"
if {[gets $in line] >= 0 && ![string match #* $line]} {
    puts $out $line
}
set section ""
set dropped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set section [expr {$layer in $supply_layers ? "drop" : "obs"}]
        incr dropped [expr {$section eq "drop"}]
    }
    if {$section ne "drop"} {
        puts $out $line
    }
}
close $in
close $out
file delete $lef_file.part
puts "views: obstructions opened on $dropped of the supply layers $supply_layers"

# Netlist
# Fill and tap cells have no Liberty view, so they are left out for the chip's timing.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(VIEWS_DIR)/$::env(VIEWS_NAME).v

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/$::env(VIEWS_NAME)_ss.spef
