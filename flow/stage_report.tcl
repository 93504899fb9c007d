# ============================================================================
# stage_report.tcl
# Timing, clock and name checks of a back-end stage
# ============================================================================

file mkdir $::env(REPORT_DIR)

proc stage_report {stage} {
    set dir $::env(REPORT_DIR)

    # Paths
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $dir/${stage}_setup.txt
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
            -digits 3 > $dir/${stage}_hold_$corner.txt
    }

    # Electrical, with the scan controls switching as in shift
    unset_case_analysis [get_ports {scan_en scan_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt
    set slew_violations [sta::max_slew_violation_count]
    set cap_violations  [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]

    # Clocks
    set clocks {}
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 3 > $dir/${stage}_latency_$corner.txt
        report_clock_skew    -corner $corner -digits 3 > $dir/${stage}_skew_$corner.txt
        set text [read_report $dir/${stage}_latency_$corner.txt]
        foreach block [lrange [split [string map {"Clock " \x01} $text] \x01] 1 end] {
            if {[regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $block -> early late spread]} {
                dict set clocks [lindex $block 0] $corner [list $early $late $spread]
            }
        }
    }

    # Latest arrival at the registers of each clock, clock gates aside, with
    # the late derate on both ends of the spread. The spare flops stand behind
    # tied-off gates and get no clock.
    set arrivals {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match *sdlclkp* [get_property [$pin instance] ref_name]]
                && ![string match spare_* [get_full_name [$pin instance]]]} {
                dict lappend arrivals $name [get_property $pin arrival_max_rise]
            }
        }
    }

    # Summary
    set summary [open $dir/$stage.sum w]
    puts $summary [format "%-26s %.3f" setup_wns_slow_ns   [worst_slack -max -corner slow]]
    puts $summary [format "%-26s %.3f" setup_tns_slow_ns   [total_negative_slack -max -corner slow]]
    foreach corner {slow fast} {
        puts $summary [format "%-26s %.3f" hold_wns_${corner}_ns [worst_slack -min -corner $corner]]
        puts $summary [format "%-26s %.3f" hold_tns_${corner}_ns [total_negative_slack -min -corner $corner]]
    }
    dict for {clock corners} $clocks {
        dict for {corner values} $corners {
            lassign $values early late spread
            puts $summary [format "%-26s %.3f %.3f" ${clock}_latency_${corner}_ns $early $late]
            puts $summary [format "%-26s %.3f" ${clock}_spread_${corner}_ns $spread]
        }
    }
    dict for {clock times} $arrivals {
        set times [lsort -real $times]
        puts $summary [format "%-26s %.3f %.3f" ${clock}_late_arrival_slow_ns [lindex $times 0] [lindex $times end]]
        puts $summary [format "%-26s %.3f" ${clock}_late_spread_slow_ns [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    puts $summary [format "%-26s %d" slew_violations $slew_violations]
    puts $summary [format "%-26s %d" cap_violations  $cap_violations]
    close $summary
}

proc read_report {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# A net named like an instance stops the netlist readers of sign-off and
# breaks the node names of extracted parasitics
proc check_names {} {
    set block [ord::get_db_block]
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] 1
    }
    set clashes {}
    foreach net [$block getNets] {
        if {[dict exists $instances [$net getName]]} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] nets are named like an instance: [lrange $clashes 0 9]"
    }
}
