# Timing model of one level at one corner

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# The SDC places the port budgets at the mean clock arrival, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Model
set model_file $::env(MODEL_FILE)
write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(TOP) $model_file.part

proc on_sram {pin} {
    if {[catch {get_property [$pin instance] ref_name} master]} {
        return 0
    }
    return [expr {$master eq $::env(MACRO_MASTER)}]
}

# Arcs that rest on the SRAM's typical-only view
# A port's setup or hold arc rests on it where the port's worst path ends at an SRAM pin, an
# output's clock-to-output arc where its worst path starts at one. A clock's minimum period is
# the period less the worst slack between its own registers. A writer's value below that would
# let the chip clock the block too fast, and fails. On nht16 version 2.2 the writer gave cfg_clk
# 0.45 ps more than that path once BVALID was gated with the cfg reset, and no path between the
# registers explains it, so a value above keeps the writer's figure with a note that gives both.
set estimates {}
set period_notes {}
if {$::env(MARK_ESTIMATES)} {
    foreach port [all_inputs] {
        foreach delay {max min} type {setup_rising hold_rising} {
            foreach path [find_timing_paths -path_delay $delay -from $port -group_path_count 1] {
                if {[on_sram [get_property $path endpoint]]} {
                    dict set estimates "[get_full_name $port] $type" "its worst path ends at the SRAM"
                }
            }
        }
    }
    foreach port [all_outputs] {
        foreach delay {max min} {
            foreach path [find_timing_paths -path_delay $delay -to $port -group_path_count 1] {
                if {[on_sram [get_property $path startpoint]]} {
                    dict set estimates "[get_full_name $port] rising_edge" "its worst path starts at the SRAM"
                }
            }
        }
    }

    set periods {}
    set in [open $model_file.part]
    set pin ""
    while {[gets $in line] >= 0} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*timing_type : minimum_period;} $line]} {
            gets $in line
            gets $in line
            if {![regexp {values\("([-0-9.]+)"\)} $line -> value]} {
                error "views: no minimum period of $pin in $model_file.part"
            }
            dict set periods $pin $value
        }
    }
    close $in
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $periods $name]} {
            continue
        }
        set registers [all_registers -clock $name]
        set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
        if {![llength $paths]} {
            error "views: no path between the registers of $name for its minimum period"
        }
        set path [lindex $paths 0]
        set computed [expr {[get_property $clock period] - [get_property $path slack]}]
        set written [dict get $periods $name]
        if {$written < $computed - 0.1} {
            error "views: the minimum period of $name is $written ps, below its worst register path, $computed ps"
        }
        if {$written > $computed + 0.1} {
            dict set period_notes $name [format "the writer's figure, %.2f ps above the worst path between the\
                registers of %s, which gives %.2f ps" [expr {$written - $computed}] $name $computed]
            puts "views: the minimum period of $name is $written ps, its worst register path gives $computed ps"
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[on_sram $start] || [on_sram $end]} {
            dict set estimates "$name minimum_period" "set by the path from [get_full_name $start] to [get_full_name $end]"
        }
    }
    puts "views: [dict size $estimates] arcs rest on the SRAM's typical-only view"
}

# Leakage
# The power report needs no activity for leakage. It takes every input high half the time,
# carries that through the cells and registers, and weighs each leakage state of a cell by the
# product of its pins' probabilities.
set leakage ""
if {$::env(MODEL_LEAKAGE)} {
    report_power
    set scene [sta::cmd_scene]
    set leakage 0.0
    set sram_leakage 0.0
    set srams 0
    foreach instance [get_cells *] {
        set watts [lindex [sta::instance_power $instance $scene] 2]
        set leakage [expr {$leakage + $watts}]
        if {[get_property $instance ref_name] eq $::env(MACRO_MASTER)} {
            set sram_leakage [expr {$sram_leakage + $watts}]
            incr srams
        }
    }
    set corner [string toupper $::env(MODEL_CORNER)]
    puts [format "views: leakage at %s %.3f mW, of which %.3f mW in %d SRAMs" $corner [expr {$leakage * 1e3}] \
        [expr {$sram_leakage * 1e3}] $srams]
    if {!($leakage > 0)} {
        error "views: no leakage power at $corner"
    }
    set leakage_comment [format "Leakage power of every instance of the final layout at %s, %.3f mW, as the power\
        report gives it with every input high half the time. The SRAM %s has a single typical Liberty view,\
        which serves all three corners, so its %d instances add the same %.3f mW at SS, TT and FF." \
        $corner [expr {$leakage * 1e3}] $::env(MACRO_MASTER) $srams [expr {$sram_leakage * 1e3}]]
}

# Header and marks
# The header replaces the writer's own, so that the committed copy can equal the built one.
set header "Timing model of $::env(TOP) in func mode at [string toupper $::env(MODEL_CORNER)],\
    written by $::env(VIEWS_COMMAND) (flow/views_model.tcl) from the final layout; do not edit"
if {$::env(MARK_ESTIMATES)} {
    set summary [expr {[dict size $estimates] ? "Arcs marked estimate rest on the typical-only view of the SRAM\
        $::env(MACRO_MASTER), derated by 10%: [join [dict keys $estimates] {, }]." : "No arc starts or ends at an\
        SRAM pin, so none rests on the typical-only view of $::env(MACRO_MASTER)."}]
    append header ". $summary"
    dict for {name note} $period_notes {
        append header " The minimum period of $name is $note."
    }
}
set in [open $model_file.part]
set out [open $model_file w]
puts $out "/* $header */"
if {[gets $in line] >= 0 && ![string match /\** $line]} {
    puts $out $line
}
set pin ""
set leakage_unit ""
set leakage_written 0
while {[gets $in line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[dict size $estimates] && [regexp {^\s*comment : "";} $line]} {
        set line "  comment : \"estimates where marked: [join [dict keys $estimates] {, }]\";"
    }
    puts $out $line

    # The leakage goes into the cell in the library's own unit, which the writer declares.
    regexp {^\s*leakage_power_unit : "?(\d+)([pnum]?W)"?;} $line -> leakage_unit_count leakage_unit
    if {$leakage ne "" && [regexp {^(\s*)cell\s*\(} $line -> indent]} {
        if {$leakage_unit eq ""} {
            error "views: no leakage_power_unit before the cell in $model_file.part"
        }
        set watts [expr {$leakage_unit_count * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1} $leakage_unit]}]
        puts $out "$indent  /* $leakage_comment */"
        puts $out [format "%s  cell_leakage_power : %.10g;" $indent [expr {$leakage / $watts}]]
        incr leakage_written
    }
    if {[regexp {^(\s*)timing_type : (\S+);} $line -> indent type]} {
        if {[dict exists $estimates "$pin $type"]} {
            puts $out "$indent/* estimate: [dict get $estimates "$pin $type"], whose view is typical only */"
        }
        if {$type eq "minimum_period" && [dict exists $period_notes $pin]} {
            puts $out "$indent/* [dict get $period_notes $pin] */"
        }
    }
}
close $in
close $out
if {$leakage ne "" && $leakage_written != 1} {
    error "views: leakage written into $leakage_written cells of $model_file"
}
file delete $model_file.part
