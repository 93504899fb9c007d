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
# Tap balance
# ----------------------------------------------------------------------------

# The taps were balanced on estimated wires, and the routed trunk spreads
# their mean latencies again by up to 0.3 ns at ss. They are set once more
# on extracted wires, towards the latest tap without its delay cell. A delay
# cell is removed where its tap comes closer to that target without it.
proc tap_sinks {inst} {
    set pins  {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match *sdlclkp* [[$load getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$load findITerm GCLK] getNet]
                }
            } elseif {[tree_cell $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$load getMaster] isBlock]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc load_slew {cell} {
    set driver [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc delay_cell {tap} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $tap/A]] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    expr {[string match ${tap}_delay* $cell] ? $cell : ""}
}

# Best tap size as {miss size}, in the order of growing delay
proc best_size {tap pins} {
    global target tolerance tap_sizes tap_slew
    set best {1e9 ""}
    foreach size $tap_sizes {
        replace_cell [get_cells $tap] $size
        set miss [expr {$target - [mean_latency $pins]}]
        if {$size ne [lindex $tap_sizes 0] && [load_slew $tap] > $tap_slew} {
            break
        }
        if {abs($miss) < abs([lindex $best 0])} {
            set best [list $miss $size]
        }
        if {$miss < -$tolerance} {
            break
        }
    }
    return $best
}

set tap_sizes {
    sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__inv_16
    sky130_fd_sc_hd__inv_12
    sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__inv_8
    sky130_fd_sc_hd__inv_6
    sky130_fd_sc_hd__clkinv_4
}
set delay_cells {
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
}
set tolerance 0.02
set tap_slew  0.25

# Taps with their registers, and the latency of each without its delay cell
set taps   [dict create]
set floors [dict create]
foreach inst [$block getInsts] {
    set tap [$inst getName]
    if {![regexp {^rx_clk_(gate_)?tap_[0-9]+$} $tap]} {
        continue
    }
    set pins [tap_sinks $inst]
    if {![llength $pins]} {
        continue
    }
    dict set taps $tap $pins
    set floor [mean_latency $pins]
    set delay [delay_cell $tap]
    if {$delay ne ""} {
        set floor [expr {$floor - [get_property [get_pins $tap/A] arrival_max_rise] \
                                + [get_property [get_pins $delay/A] arrival_max_rise]}]
    }
    dict set floors $tap $floor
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

set target [tcl::mathfunc::max {*}[dict values $floors]]
puts [format "tap balance target %.3f ns" $target]

dict for {tap pins} $taps {
    set delay [delay_cell $tap]
    set cells [list $tap]
    if {$delay ne ""} {
        lappend cells $delay
    }
    unset_dont_touch [get_cells $cells]
    unset_dont_touch [get_nets -of_objects [get_pins [lindex $cells end]/A]]
    unset_dont_touch [get_nets -of_objects [get_pins $tap/A]]

    set before [mean_latency $pins]
    set choice [list [expr {$target - $before}] [get_property [get_cells $tap] ref_name] \
                     [expr {$delay eq "" ? "" : [get_property [get_cells $delay] ref_name]}]]
    if {$delay ne ""} {
        set gain [expr {$before - [dict get $floors $tap]}]
        if {$target - [dict get $floors $tap] < $gain / 2.0} {
            remove_buffers [get_cells $delay]
            set delay ""
            set choice [list [expr {$target - [mean_latency $pins]}] [lindex $choice 1] ""]
        }
    }
    set options $delay_cells
    if {$delay eq ""} {
        set options [list ""]
    }
    foreach cell $options {
        if {$cell ne ""} {
            replace_cell [get_cells $delay] $cell
            if {[load_slew $delay] > $tap_slew} {
                continue
            }
        }
        lassign [best_size $tap $pins] miss size
        if {$size ne "" && abs($miss) < abs([lindex $choice 0])} {
            set choice [list $miss $size $cell]
        }
    }
    replace_cell [get_cells $tap] [lindex $choice 1]
    if {$delay ne ""} {
        replace_cell [get_cells $delay] [lindex $choice 2]
        set_dont_touch [get_cells $delay]
    }
    set_dont_touch [get_cells $tap]
    set_dont_touch [get_nets -of_objects [get_pins $tap/A]]
    set_dont_touch [get_nets -of_objects [get_pins [lindex [concat $delay $tap] 0]/A]]
    puts [format "%-20s %.3f ns, now %.3f ns%s" $tap $before [mean_latency $pins] \
        [expr {$delay eq "" && [llength $cells] > 1 ? ", delay cell removed" : ""}]]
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
# family is doubled, as the clock tree stage does for long branches. The copy
# stands beside it and takes the loads beyond the middle of the longer side
# of their spread.
proc split_loads {name} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [output_net $inst]
    set loads  [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set xs {}
    set ys {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend xs [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [list $iterm [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set width  [expr {[lindex [lsort -integer -index 1 $xs] end 1] - [lindex [lsort -integer -index 1 $xs] 0 1]}]
    set height [expr {[lindex [lsort -integer -index 1 $ys] end 1] - [lindex [lsort -integer -index 1 $ys] 0 1]}]
    set sorted [lsort -integer -index 1 [expr {$width > $height ? $xs : $ys}]]
    set far [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $item 0 }]

    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    set net  [odb::dbNet_create $block ${name}_split_net]
    $net setSigType CLOCK
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    [$copy findITerm A] connect $input
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_split]
    foreach held [list $input $output $net] {
        $held setDoNotTouch 1
    }
    list [$input getName] [$output getName] [$net getName]
}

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
    if {$master ni $largest || [load_slew $cell] <= $clock_slew} {
        continue
    }
    lappend split_nets {*}[split_loads $cell]
    puts [format "trunk cell %s doubled for slew" $cell]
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
