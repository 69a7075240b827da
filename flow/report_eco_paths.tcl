# Slack at the registers that a metal ECO's changed nets feed, in one mode at one corner

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(REPORT_FILE)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Endpoints
# The release's session finds them from the changed nets, and the base's reads its list, so
# that both report the same registers.
if {[file exists $::env(ENDPOINT_FILE)]} {
    set stream [open $::env(ENDPOINT_FILE)]
    set endpoints [read -nonewline $stream]
    close $stream
} else {
    # Walk forward through the gates to register and macro inputs.
    set endpoints {}
    set block [ord::get_db_block]
    set nets [lmap name $::env(ECO_NETS) {$block findNet $name}]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} { continue }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} { continue }
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    lappend endpoints [$inst getName]/[[$iterm getMTerm] getName]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set endpoints [lsort -unique $endpoints]
    set stream [open $::env(ENDPOINT_FILE) w]
    puts $stream [join $endpoints \n]
    close $stream
}
if {![llength $endpoints]} {
    error "report_eco_paths: no endpoint found"
}

proc worst {pin kind} {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $kind -format slack_only -digits 1]
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
        return "-"
    }
    return $slack
}

set out [open $::env(REPORT_FILE) w]
foreach pin $endpoints {
    puts $out [format "%-48s %8s %8s" $pin [worst $pin max] [worst $pin min]]
}
close $out
