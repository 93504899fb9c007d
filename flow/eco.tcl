# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] antennas.tcl]

set block [ord::get_db_block]

read_spef -corner slow $::env(IN_SPEF_SLOW)
read_spef -corner fast $::env(IN_SPEF_FAST)
puts [format "routed: setup WNS %.3f ns, hold WNS %.3f ns slow, %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# Trunk wires as they come in, which those that are not drawn again keep
record_trunk_wires [upper_clock_nets]

# Every change from here on is routed again by the incremental router
global_route -start_incremental

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------

# The taps keep the balance of the clock tree stage. A new size or a delay
# cell taken out here drops the routed wire of the drawn spine that the tap
# hangs on, and the spine then times on estimates until it is drawn again.
proc load_slew {cell} {
    set driver [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Masters, nets and places of the cells on the clock nets above the leaves,
# ahead of the changes
proc trunk_cell_state {} {
    set block [ord::get_db_block]
    set insts [dict create]
    foreach name [upper_clock_nets] {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set insts [$iterm getInst] 1
        }
    }
    set state [dict create]
    foreach inst [dict keys $insts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] $nets [$inst getLocation]]
    }
    return $state
}
set trunk_before [trunk_cell_state]

# The cells held for the drawn wires are let go for the changes below. Nets
# of every cell that changes master or place are drawn again afterwards.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# A trunk cell whose routed net misses the clock transition goes up one size
# at a time within its family
set families {
    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__clkinv_8
     sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
     sky130_fd_sc_hd__clkbuf_16}
}
set clock_slew 0.5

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

# A trunk cell that still misses the transition at the largest size of its
# family is reported and left as it is. A copy beside it would need a feed of
# its own and would load the stage above, and the trunk is balanced by
# design. Sign-off's electrical check judges the transition on its own
# extraction.
# Drivers of the nets above the leaves, found by the clock check's query
proc trunk_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach name [upper_clock_nets] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal] && [tree_cell [$iterm getInst]]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
    }
    lsort -unique $drivers
}

set largest [lmap family $families { lindex $family end }]
set split_nets {}
foreach cell [trunk_drivers] {
    set master [get_property [get_cells $cell] ref_name]
    if {$master in $largest && [load_slew $cell] > $clock_slew} {
        puts [format "trunk cell %s at %.3f ns, over the clock transition" $cell [load_slew $cell]]
    }
}

# ----------------------------------------------------------------------------
# Layer ranges
# ----------------------------------------------------------------------------

# As in the first route, met5 is kept for the clock trunk
set trunk_layers met4-met5
set upper_nets [upper_clock_nets]
set signal_nets [signal_nets $upper_nets]
set_routing_layers -signal $signal_layers -clock $trunk_layers
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Data nets keep a quarter of the transition limit in hand. The scan controls
# are freed from their case for the repair, so that their branches are timed
# switching as sign-off reads them.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The nets of the trunk cells changed above, and trunk nets without wire,
# are drawn again clear of the trunk wires that stay. Signal wires too close
# to the new trunk wires are removed for the router to draw again.
set trunk_after [trunk_cell_state]
set changed [dict create]
foreach net $split_nets {
    dict set changed $net 1
}
dict for {name state} $trunk_before {
    if {[dict exists $trunk_after $name] && [dict get $trunk_after $name] eq $state} {
        continue
    }
    foreach net [lindex $state 1] {
        dict set changed $net 1
    }
    if {[dict exists $trunk_after $name]} {
        foreach net [lindex [dict get $trunk_after $name] 1] {
            dict set changed $net 1
        }
    }
}
set redrawn {}
set kept {}
foreach name [upper_clock_nets] {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_trunk -net $name
    }
    if {[dict exists $changed $name] || [$net getWire] eq "NULL"} {
        lappend redrawn $net
    } else {
        lappend kept $net
    }
}
set drawn [draw_trunk_wires $redrawn $kept]
set kept [lmap net $kept { $net getName }]
clear_trunk_wires $drawn $kept
set trunk_drawn [concat $drawn $kept]
foreach name $trunk_drawn {
    [$block findNet $name] setDoNotTouch 1
}
hold_trunk_cells $trunk_drawn
hold_trunk_wires $trunk_drawn

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Other nets under dont_touch are released for the antenna cure, as in the
# first route
set held_nets [lmap net [$block getNets] {
    expr {[$net isDoNotTouch] && ![$net isSpecial] ? $net : [continue]}
}]
foreach net $held_nets {
    $net setDoNotTouch 0
}

set_routing_layers -signal $signal_layers -clock $signal_layers
route_signals eco

# Rerouted long nets can break the antenna rule again
set antennas [cure_antennas eco]
release_trunk_wires
set antennas [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]
puts "antenna violations after the ECO: $antennas"

foreach net $held_nets {
    $net setDoNotTouch 1
}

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
