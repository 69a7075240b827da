# Clock tree, skew schedule and hold repair of nht

read_db $::env(INPUT_DB)
if {[info exists ::env(PNR_HOOK)]} {
    source $::env(PNR_HOOK)
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform prices clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source [file dirname [info script]]/clock_groups.tcl
source [file dirname [info script]]/scan.tcl

set block [ord::get_db_block]

# Clock muxes and gates are held against repair; the gates are sized once below.
set_dont_touch [get_cells {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux}]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers that drive their inputs. They leave the clock net here and hang on the register tree
# below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# Clock gates
# The RTL's gates are two-drive cells, which took 35 to 46 ps into the trees below them. They are
# sized up before the tree is built, and held against repair again after. With CLOCK_GATE_COPIES
# set to 1 they stay free while the tree is built, so that the builder may copy a gate whose
# registers spread over a large area and clock each local group from a copy of its own; the
# copies are then held like the gates (plan, Derivative nht16, Clock tree). At 0 the builder
# leaves every gate as it is.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_dont_touch $gates
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
if {!$::env(CLOCK_GATE_COPIES)} {
    set_dont_touch $gates
}

# Tree
# The builder balances every register, with no latency on any pin; the router's own options of
# the builder stand in its hook.
source $::env(CLOCK_TREE_HOOK)
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $gates
puts "cts: [llength $gates] clock gates after the tree"

# Late credit registers
# The credit registers end the req_index hash, the longest input stage, and start only paths
# with over 300 ps to spare. On each leaf net of the tree their clock pins get delay buffers of
# their own, which clock them about CREDIT_OFFSET after the other registers. A buffer clocks at
# most CREDIT_FANOUT registers, the nearest together, so that its delay does not follow the size
# of the group that a leaf happens to hold.
set credit_nets {}
foreach pin [matching_clock_pins $::env(CREDIT_GROUP)] {
    dict lappend credit_nets [get_name [get_nets -of_objects [get_pins $pin]]] $pin
}
set count 0
dict for {net pins} $credit_nets {
    set located {}
    foreach pin $pins {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        lappend located [list $pin {*}[$inst getLocation]]
    }
    set located [lsort -real -index 2 [lsort -real -index 1 $located]]
    for {set first 0} {$first < [llength $located]} {incr first $::env(CREDIT_FANOUT)} {
        set chunk [lrange $located $first [expr {$first + $::env(CREDIT_FANOUT) - 1}]]
        incr count
        insert_buffer -load_pins [get_pins [lmap entry $chunk {lindex $entry 0}]] \
            -buffer_cell $::env(CREDIT_DELAY_CELL) -buffer_name credit_clock_delay_$count \
            -net_name credit_clock_delay_$count
    }
}

# Each buffer stands at the middle of the pins that it clocks.
foreach buffer [$block getInsts] {
    if {![string match credit_clock_delay_* [$buffer getName]]} {
        continue
    }
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr loads
            incr sum_x $x
            incr sum_y $y
        }
    }
    $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
detailed_placement
puts "cts: $count delay buffers before [llength [matching_clock_pins $::env(CREDIT_GROUP)]] credit registers"

# SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own, a sibling of the nearest buffer that clocks
# unshifted registers directly: fed from the same net and placed beside the pin, so that it
# arrives with those registers and adds little load to the net above. The tree builder's names
# say little about the level, as some of its "leaf" buffers drive other buffers, and a buffer of
# the cfg_clk tree may stand nearest, which would clock the SRAM at half rate.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
        continue
    }
    set shifted 0
    set registers 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[$load getMaster] getName]]} {
            if {[clock_root $load] ne $::env(CORE_CLOCK_ROOT)} {
                set shifted 1
            }
            incr registers
        }
        foreach pattern $::env(CREDIT_GROUP) {
            if {[string match $pattern [string map {\\ {}} [[$iterm getInst] getName]]]} {
                set shifted 1
            }
        }
    }
    # A buffer below a clock gate would give the SRAM a gated clock, which stops its reads.
    set gated 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]]} {
            break
        }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            set gated 1
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$registers && !$shifted && !$gated} {
        lappend leaves $inst
    }
}
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach inst $srams {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    regexp {([0-9]+)} [$inst getName] -> bank
    # The buffer and its net need different names, or a netlist reader sees a cell and a wire
    # of one name.
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$bank]
    set net [odb::dbNet_create $block sram_clock_$bank]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Timing with the built tree
# The SDC is read once the wires are estimated, because it places the port budgets at the mean
# clock arrival that it measures.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# cfg_clk root delay
# The short cfg_clk tree is brought to within CFG_CLOCK_LAG of core_clk by buffers at its root,
# so that the timed crossings between the two see little skew.
set root [$block findInst u_cfg_clock_mux.u_mux]
set lag [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
set added 0
while {$lag > $::env(CFG_CLOCK_LAG)} {
    set loads {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -load_pins $loads -buffer_cell $::env(CFG_DELAY_BUFFER) \
        -buffer_name cfg_clock_delay -net_name cfg_clock_delay
    incr added
    estimate_parasitics -placement
    set lag [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
}
puts [format "cts: %d buffers at the cfg_clk root, core_clk arrives %.1f ps after cfg_clk" $added $lag]

# Setup and hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

source [file dirname [info script]]/report_groups.tcl
report_groups
report_clock_tree $::env(RESULT_DIR)/clocks.txt
report_cell_budget $::env(RESULT_DIR)/cells.txt

write_db $::env(RESULT_DIR)/cts.odb
write_def $::env(RESULT_DIR)/cts.def
write_verilog $::env(RESULT_DIR)/cts.v
