# Setup slack of the critical stages, by path group

proc registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [string map {\\ {}} [get_full_name $cell]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc macro_inputs {master} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend found {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    return $found
}

# Stages
proc stage_group {name from to} {
    if {![llength $from] || ![llength $to]} {
        error "report: path group $name finds no registers"
    }
    group_path -name $name -from $from -to $to
}

proc define_stage_groups {} {
    set bank_result [registers {*u_bank.res_*}]
    set slots [registers {*u_rob.slot*}]
    set release [registers {*u_rob.release_*}]
    set outputs [registers {*u_rob.rsp_*}]
    set hold [registers {*u_ingress.hold *u_ingress.ready_reg *u_ingress.held_onehot* *u_ingress.credit_*}]
    set ingress [registers {*u_ingress.*}]
    set arrivals [registers {*u_ingress.out_*}]
    set pops [registers {*u_bank.pop*}]
    set queues [registers {*u_queue.*}]
    set grants [concat [macro_inputs $::env(MACRO_MASTER)] $pops [registers {*u_bank.read_* *u_queue.*}]]
    stage_group bank_to_slot $bank_result $slots
    stage_group slot_to_release $slots $release
    stage_group release_to_output $release $outputs
    stage_group index_to_hold [get_ports req_index*] $hold
    stage_group pop_to_credit $pops $ingress
    stage_group bank_loop [concat $queues $arrivals] $grants
}

# Slack by group
proc group_slacks {group delay} {
    set ends [find_timing_paths -path_delay $delay -path_group $group -group_path_count 100000 \
                  -endpoint_path_count 1]
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [llength $ends]]
}

# Slack by group and worst paths
proc report_groups {} {
    if {![info exists ::stage_groups_defined]} {
        define_stage_groups
        set ::stage_groups_defined 1
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    puts [format "%-20s %10s %12s %10s %10s" group "WNS (ps)" "TNS (ps)" "hold (ps)" endpoints]
    foreach group [concat {bank_to_slot slot_to_release release_to_output index_to_hold pop_to_credit bank_loop} $clocks] {
        lassign [group_slacks $group max] worst total count
        lassign [group_slacks $group min] hold
        if {$worst eq ""} {
            puts [format "%-20s %10s %12s %10s %10d" $group - - - 0]
        } else {
            puts [format "%-20s %10.1f %12.1f %10.1f %10d" $group $worst $total $hold $count]
        }
    }
    report_wns
    report_tns
    report_worst_slack -min

    # Worst paths
    foreach group {bank_to_slot slot_to_release release_to_output index_to_hold pop_to_credit bank_loop} {
        report_checks -path_delay max -path_group $group -fields {fanout capacitance slew} -digits 1
    }
    report_checks -path_delay max -group_path_count 5 -format end
}
