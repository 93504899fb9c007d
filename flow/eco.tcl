# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_spef -corner slow $::env(IN_SPEF_SLOW)
read_spef -corner fast $::env(IN_SPEF_FAST)
puts [format "routed: setup WNS %.3f ns, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# Taps and their delay cells were sized for balance on estimated wires. A
# trunk cell whose routed net now misses the clock transition goes up one
# size at a time within its family.
set families {
    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__clkinv_8
     sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
     sky130_fd_sc_hd__clkbuf_16}
}
set clock_slew 0.5

proc load_slew {cell} {
    set driver [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set resized {}
foreach object [get_cells rx_clk_*] {
    set cell [get_full_name $object]
    foreach family $families {
        set size [lsearch $family [get_property [get_cells $cell] ref_name]]
        if {$size < 0} {
            continue
        }
        while {[load_slew $cell] > $clock_slew && $size < [llength $family] - 1} {
            incr size
            unset_dont_touch [get_cells $cell]
            replace_cell [get_cells $cell] [lindex $family $size]
            set_dont_touch [get_cells $cell]
            lappend resized $cell
        }
    }
}
puts "trunk cells resized for slew: [lsort -unique $resized]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Data nets keep a quarter of the transition limit in hand. Sign-off's
# extraction read a scan enable branch 25% over the limit that had been met
# here with 10% in hand.
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
    -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again
set antennas [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]
if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
    detailed_placement
    global_connect
    detailed_route -bottom_routing_layer met1 -top_routing_layer met5 \
        -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]
}
puts "antenna violations after the ECO: $antennas"

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def

# ----------------------------------------------------------------------------
# Report on extracted parasitics
# ----------------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DB)_$corner.spef
}
read_spef -corner slow $::env(OUT_DB)_slow.spef
read_spef -corner fast $::env(OUT_DB)_fast.spef
stage_report eco
