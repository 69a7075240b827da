# Port timing of the routed nht at one corner, for the check of its timing model

read_db $::env(INPUT_DB)
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Ports at the clock edge, as the model's arcs count them
# The SDC is the model's without port budgets. Uncertainty is the chip's to add.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock core_clk [get_ports {req_index[*]}]
set_input_delay 0 -clock cfg_clk [get_ports {axi_wdata[*]}]
set_output_delay 0 -clock core_clk [get_ports {rsp_data[*]}]
set_output_delay 0 -clock cfg_clk [get_ports {axi_rdata[*]}]

# With zero port delays the slack gives the arc: a setup time is the period less the slack, a
# hold time the negative slack, and a late clock-to-output the period less the slack.
proc arc {kind port clock} {
    if {$kind in {setup hold}} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
            -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 1]
    } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] \
            -path_delay [expr {$kind eq "late" ? "max" : "min"}] -group_path_count 1]
    }
    if {![llength $ends]} {
        error "reference: no $kind path for $port and $clock"
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    set period [get_property [get_clocks $clock] period]
    switch $kind {
        setup - late { return [expr {$period - $slack}] }
        hold { return [expr {-$slack}] }
        early { return $slack }
    }
}

# Arcs of each bit
set out [open $::env(REFERENCE_FILE).part w]
foreach {kind pattern clock} {
    setup req_index core_clk
    hold req_index core_clk
    setup axi_wdata cfg_clk
    late rsp_data core_clk
    early rsp_data core_clk
    late axi_rdata cfg_clk
} {
    foreach port [get_ports $pattern\[*\]] {
        puts $out [format "%s %s %s %.2f" $kind [get_name $port] $clock [arc $kind [get_name $port] $clock]]
    }
}
close $out
file rename -force $::env(REFERENCE_FILE).part $::env(REFERENCE_FILE)
