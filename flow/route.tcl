# ============================================================================
# route.tcl
# Global route, trunk wires, signal route and antenna cure
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] antennas.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM antenna views
# ----------------------------------------------------------------------------

# The SRAM LEF gives its input pins no gate area, so nets that end on them
# would pass the antenna check here and break the rule in the GDS. The same
# value goes into the run-time LEF that sign-off reads.
set sram_gate_area $::env(SRAM_GATE_AREA)
foreach mterm [[$db findMaster $sram_master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_gate_area
    }
}

# ----------------------------------------------------------------------------
# Layer ranges
# ----------------------------------------------------------------------------

# met5 carries only the supply straps and the clock trunk, so every other
# net is given met1-met4 as its own range, which the repairs keep to
set trunk_layers met4-met5
set upper_nets [upper_clock_nets]
set signal_nets [signal_nets $upper_nets]
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back on the lower layers for pin access and the detailed
# router's detours
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

global_route -guide_file $::env(OUT_DB).guide \
    -congestion_report_file $::env(REPORT_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.3f ns, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# Repair on global routes, which read about 0.7 ns worse than placement
global_route -start_incremental
repair_design

# The functional SDC holds scan_en and scan_mode at 0, which hides their slew
# from repair. They are freed for one more repair with a quarter of the
# limit in hand, because sign-off reads them switching.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "after repair: setup WNS %.3f ns, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# The rule is given after global routing. With it in place, the global
# router found no room for a 3.2 um met5 wire at double spacing in its 6.9 um
# gcells and left most of the trunk on met3.
set upper_nets [upper_clock_nets]
create_trunk_rule
foreach net $upper_nets {
    assign_ndr -ndr clock_trunk -net $net
}
puts "trunk rule on [llength $upper_nets] clock nets"

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# Every net above the leaves is drawn, and stays under dont_touch from here
# on, which keeps repairs off it. The drawn wires load the trunk and tree
# drivers with up to twice the capacitance of the router's.
set trunk_drawn [draw_trunk_wires [lmap name $upper_nets { $block findNet $name }]]
foreach name $trunk_drawn {
    [$block findNet $name] setDoNotTouch 1
}
hold_trunk_cells $trunk_drawn

# ----------------------------------------------------------------------------
# Room under the long trunk runs
# ----------------------------------------------------------------------------

# The extraction prices a met5 run about 60% higher over met4 wire than over
# met3, and the feed and spine runs carry nearly the most that a clkinv_16
# drives within the clock transition. Signal wire is therefore kept off met4
# under every met5 trunk run longer than 400 um, except where trunk or supply
# wire on met4 already crosses it.
proc met4_spans {boxes y1 y2 margin} {
    set spans {}
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$y_high + $margin > $y1 && $y_low - $margin < $y2} {
            lappend spans [list [expr {$x_low - $margin}] [expr {$x_high + $margin}]]
        }
    }
    lsort -integer -index 0 $spans
}

proc clear_under_runs {names min_length} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set met4   [$tech findLayer met4]
    set margin [expr {2 * [$met4 getSpacing]}]
    set length [expr {round($min_length * [$block getDbUnitsPerMicron])}]

    # met4 shapes that stay, vias touching met4 among them
    set kept {}
    foreach name $names {
        foreach shape [wire_shapes [[$block findNet $name] getWire]] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer eq "met4" || [string match *M3M4* $layer] || [string match *M4M5* $layer]} {
                lappend kept [list $x1 $y1 $x2 $y2]
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getName] in $names} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] eq $met4} {
                    lappend kept [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }

    set count 0
    foreach name $names {
        foreach shape [wire_shapes [[$block findNet $name] getWire]] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ne "met5" || $x2 - $x1 < $length} {
                continue
            }
            set left $x1
            foreach span [met4_spans $kept $y1 $y2 $margin] {
                lassign $span span_left span_right
                if {$span_left > $left && $span_left < $x2} {
                    lappend ::trunk_clearances [odb::dbObstruction_create $block $met4 $left $y1 \
                        [expr {min($span_left, $x2)}] $y2]
                    incr count
                }
                set left [expr {max($left, $span_right)}]
            }
            if {$left < $x2} {
                lappend ::trunk_clearances [odb::dbObstruction_create $block $met4 $left $y1 $x2 $y2]
                incr count
            }
        }
    }
    puts "met4 kept clear under the long trunk runs in $count pieces"
}

set trunk_clearances {}
clear_under_runs $trunk_drawn 400.0

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Other nets under dont_touch are released until the database is written, so
# that an input of a trunk cell can get a diode like any other gate
set held_nets [lmap net [$block getNets] {
    expr {[$net isDoNotTouch] && [$net getName] ni $trunk_drawn ? $net : [continue]}
}]
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Diodes only, since a bridge adds wire on the layer above
set antenna_options {}
if {[info exists ::env(ANTENNA_OPTIONS)]} {
    set antenna_options $::env(ANTENNA_OPTIONS)
}
repair_antennas $antenna_diode -ratio_margin 30 -diode_only {*}$antenna_options
legalize
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Signal route
# ----------------------------------------------------------------------------

# The signals are routed globally again with the trunk held, so that their
# guides keep to met1-met4 and clear of the trunk wires
hold_trunk_wires $trunk_drawn
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -guide_file $::env(OUT_DB).guide \
    -congestion_report_file $::env(REPORT_DIR)/route_congestion_signals.rpt
route_signals route

set antennas [cure_antennas route]
release_trunk_wires
set antennas [check_antennas -report_file $::env(REPORT_DIR)/route_antenna.rpt]
puts "antenna violations after routing: $antennas"

foreach net $held_nets {
    $net setDoNotTouch 1
}

# The clearances served the signal route only. Left in place, they would
# stand as shorts against trunk nets that the ECO draws again.
foreach obstruction $trunk_clearances {
    odb::dbObstruction_destroy $obstruction
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches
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
stage_report route
