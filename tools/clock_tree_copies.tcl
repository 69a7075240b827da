# Clock tree of nht16 with laypnr's tree builder, which copies clock gates
# The builder runs with the options of tools/clock_tree.tcl. The clock tree stage leaves the
# gates free while it runs (CLOCK_GATE_COPIES).
source [file dirname [info script]]/clock_tree.tcl

# Test-enable buffers of the copies
# The builder drives the pins of each copied gate through buffers of its clock list. Those that
# drive only test-enable pins hang on the scan_en tree, which case analysis holds constant in
# both modes, so no repair on timing sizes them: at BUFx24 their inputs loaded that tree to 0.53
# ns of slew at SS against sign-off's 0.32 (run 39). They are made BUFx2, and the design is
# repaired for slew and load once with scan_en free, so that the tree above them is rebuffered.
set test_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set loads 0
    set test_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[[$iterm getMTerm] getName] ne "SE" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set test_only 0
        }
    }
    if {$loads && $test_only} {
        $inst swapMaster $test_buffer
        incr resized
    }
}
puts "clock tree: $resized buffers of clock-gate test enables made BUFx2_ASAP7_75t_R"
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
