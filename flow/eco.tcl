# ECO of the routed nht: credit clock delays, then slew, setup and hold, with routed cells in place

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source [file dirname [info script]]/clock_groups.tcl

set block [ord::get_db_block]
set report [open $::env(RESULT_DIR)/eco.txt w]

# Scenes and parasitics
# Both modes are timed at both corners in one session, on the flow's own extraction. The SDCs
# are read last, because they place the port budgets at the clock arrivals.
set_mode func
define_scene func_slow -mode func -liberty $::env(LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

source [file dirname [info script]]/routed_extraction.tcl
extract_and_time $::env(RESULT_DIR)/before.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

# Clock muxes and gates are held; the spare gates carry their own flag in the database.
set_dont_touch [get_cells {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux}]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Margins
# Worst setup at SS and hold at FF in each mode, and how many ends miss the margins.
proc endpoint_count {scene kind margin} {
    with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -format end]
    return [regexp -all -line {[-0-9.]+ \((MET|VIOLATED)\)$} $text]
}

proc worst_slack {scene kind} {
    with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene -format slack_only -digits 2]
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
        error "eco: no $kind slack read in scene $scene"
    }
    return $slack
}

proc report_margins {out label} {
    set misses {}
    foreach mode {func shift} {
        set_mode $mode
        set setup [worst_slack ${mode}_slow max]
        set hold [worst_slack ${mode}_fast min]
        puts $out [format "%-7s %-6s setup SS %7.2f ps (%d ends under %s), hold FF %7.2f ps (%d ends under %s)" \
            $label $mode $setup [endpoint_count ${mode}_slow max $::env(ECO_SETUP_MARGIN)] $::env(ECO_SETUP_MARGIN) \
            $hold [endpoint_count ${mode}_fast min $::env(ECO_HOLD_MARGIN)] $::env(ECO_HOLD_MARGIN)]
        if {$setup < 0} {
            lappend misses "setup in $mode mode"
        }
        if {$hold < 0} {
            lappend misses "hold in $mode mode"
        }
    }
    set_mode func
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set violators [regexp -all -line {VIOLATED} $text]
    puts $out "$label slew and capacitance violators: $violators"
    if {$violators} {
        lappend misses "slew or capacitance"
    }
    flush $out
    return $misses
}

# Credit register arrivals at SS, from the mean of the unshifted registers
proc credit_offsets {} {
    set arrivals [clock_arrivals core_clk func_slow]
    set late [matching_clock_pins $::env(CREDIT_GROUP)]
    set plain {}
    dict for {pin latency} $arrivals {
        if {$pin ni $late} {
            lappend plain $latency
        }
    }
    set mean [mean_of $plain]
    set offsets {}
    foreach pin $late {
        dict set offsets $pin [expr {[dict get $arrivals $pin] - $mean}]
    }
    return [list $mean [tcl::mathfunc::max {*}$plain] $offsets]
}

proc report_credits {out label} {
    lassign [credit_offsets] mean latest offsets
    set values [dict values $offsets]
    if {![llength $values]} {
        puts $out [format "%-7s no credit offset scheduled, registers mean %.1f ps, latest %.1f ps" $label $mean $latest]
        flush $out
        return
    }
    puts $out [format "%-7s credit offsets %+.1f ps mean, %+.1f to %+.1f (plan %+d), unshifted mean %.1f ps, latest %.1f ps" \
        $label [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $::env(CREDIT_OFFSET) $mean $latest]
    flush $out
}

report_margins $report before
report_credits $report before

# Start of the ECO
# Every cell of the routed database is noted with its master; cells that keep it stay locked
# where they stand while the new cells are placed.
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Credit clock delays
# Each credit register has a delay buffer of its own. Its threshold flavour is chosen so that
# the register arrives nearest its planned offset; the flavours share one footprint, so the
# buffer keeps its place and pins.
set delay_cells $::env(CREDIT_DELAY_CELLS)
set swapped 0
lassign [credit_offsets] mean latest offsets
dict for {pin offset} $offsets {
    set clock_net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -of_objects $clock_net -filter "direction == output"] 0]
    set buffer [get_cells -of_objects $driver]
    set name [get_full_name $buffer]
    if {![string match credit_clock_delay_* $name]} {
        error "eco: $pin is not clocked by a credit delay buffer"
    }
    set best [get_property $buffer ref_name]
    set best_error [expr {abs($offset - $::env(CREDIT_OFFSET))}]
    foreach cell $delay_cells {
        replace_cell $name $cell
        set error [expr {abs([pin_latency $pin func_slow] - $mean - $::env(CREDIT_OFFSET))}]
        if {$error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    replace_cell $name $best
    if {$best ne [dict get $start_masters $name]} {
        incr swapped
    }
}
puts $report "credit delay buffers changed: $swapped"
report_credits $report swapped

# Repairs
# Slew and setup keep the margins of the routing stage, and hold gets back the margin that
# the clock tree stage aimed at, which the routed clock wires had taken in part. A footprint in
# the kit's libraries spans more than one cell width, and a wider cell would push its routed
# neighbours aside, so the routed cells are held against resizing and repair adds buffers.
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![string match credit_clock_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -skip_cell_moves \
    -skip_buffer_removal -skip_remap -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -hold_missed_only

foreach inst $held {
    $inst setDoNotTouch 0
}

# Resized cells of another width
# Any resize to another width that is left is taken back.
set db [ord::get_db]
set reverted 0
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
        continue
    }
    if {[[$inst getMaster] getWidth] != [[$db findMaster $master] getWidth]} {
        $inst swapMaster [$db findMaster $master]
        incr reverted
    }
}
puts $report "resizes taken back for a change of width: $reverted"

# Placement of the new cells
# Repair may nudge a routed neighbour aside to make room for a new cell, so every routed cell
# goes back to its start place first and is locked there.
set locked {}
set resized {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} {
        lappend added $inst
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
    if {[dict exists $start_masters $name] && ![$inst isFixed]} {
        lassign [dict get $start_places $name] x y orient
        $inst setLocation $x $y
        $inst setOrient $orient
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
set removed [expr {[dict size $start_masters] - ([llength [$block getInsts]] - [llength $added])}]
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
if {$moved} {
    error "eco: $moved routed cells left their places"
}

# Rerouting
# Nets that reach a new or resized cell lose their wires and are routed again.
set rerouted {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
file delete $::env(RESULT_DIR)/congestion.rpt
global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/congestion.rpt
detailed_route -output_drc $::env(RESULT_DIR)/eco_drc.rpt -verbose 1
puts $report [format "cells added %d, resized %d, removed %d, nets rerouted %d" \
    [llength $added] [llength $resized] $removed [dict size $rerouted]]

# Result on a new extraction
extract_and_time $::env(RESULT_DIR)/after.spef
set misses [report_margins $report after]
report_credits $report after
close $report
puts [exec cat $::env(RESULT_DIR)/eco.txt]

# Verdict
# A miss that the ECO could not repair, or a router violation, stops the flow here.
if {[file size $::env(RESULT_DIR)/eco_drc.rpt]} {
    lappend misses "router violations in eco_drc.rpt"
}
if {[llength $misses]} {
    error "eco: misses left after the ECO: [join $misses {, }]"
}

write_db $::env(RESULT_DIR)/eco.odb
write_def $::env(RESULT_DIR)/eco.def
