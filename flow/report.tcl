# ============================================================================
# report.tcl
# Timing and area reports of a stage
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set dir   $::env(REPORT_DIR)
set stage $::env(STAGE)

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $dir/${stage}_setup.txt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $dir/${stage}_endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt
report_design_area > $dir/${stage}_area.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells      0
set taps       0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

set summary [open $dir/$stage.sum w]
puts $summary [format "%-22s %.3f" setup_wns_ns       [sta::worst_slack -max]]
puts $summary [format "%-22s %.3f" setup_tns_ns       [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.3f" hold_wns_ns        [sta::worst_slack -min]]
puts $summary [format "%-22s %d"   cells              $cells]
puts $summary [format "%-22s %d"   taps               $taps]
puts $summary [format "%-22s %.0f" cell_area_um2      $cell_area]
puts $summary [format "%-22s %.0f" macro_area_um2     $macro_area]
puts $summary [format "%-22s %.0f" core_area_um2      $core_area]
puts $summary [format "%-22s %.1f" utilization_pct    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

# Every endpoint constrained, checked after the reports are written
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints in [file tail $::env(SDC_FILE)]"
}
