# Extraction of the routed database for the ECO and recovery stages
# With ROUTED_EXTRACTION = rcx the layout is extracted by OpenRCX in a session of its own, with
# the rules and via resistances that sign-off uses (flow/extract_rcx.tcl). The router's own
# extraction read the worst routed setup 7 ps better than sign-off, and single endpoints up to
# 14 ps better (run 51).

set ::extraction_script [file join [file dirname [info script]] extract_rcx.tcl]

proc extract_and_time {spef} {
    if {[info exists ::env(ROUTED_EXTRACTION)] && $::env(ROUTED_EXTRACTION) eq "rcx"} {
        set def [file rootname $spef].def
        write_def $def
        exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(RCX_CMD) $::extraction_script \
            > [file rootname $spef].log 2>@1
        file delete $def
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
}
