# ============================================================================
# cts.tcl
# Clock trunk, clock trees and timing repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate drives its flops or SRAM clock pin without a buffer, so each gate is
# moved to the middle of its loads, and flops that placement left further
# than gate_reach from it are pulled in. Placement leaves the SRAM
# write-clock gates in the band, 400 um from their clk0 pins on the outer edge.
set gate_reach 40.0

proc gate_loads {inst} {
    set output [$inst findITerm GCLK]
    lsearch -all -inline -not [[$output getNet] getITerms] $output
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    set loads [gate_loads $inst]
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [median $xs]
    set y [median $ys]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    lappend gates $inst

    set reach [expr {$gate_reach * $dbu}]
    foreach iterm $loads load_x $xs load_y $ys {
        set flop [$iterm getInst]
        set distance [expr {hypot($load_x - $x, $load_y - $y)}]
        if {[[$flop getMaster] isBlock] || $distance <= $reach} {
            continue
        }
        set scale [expr {$reach / $distance}]
        $flop setLocation [expr {round($x + ($load_x - $x) * $scale)}] [expr {round($y + ($load_y - $y) * $scale)}]
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# rx_clk trunk
# ----------------------------------------------------------------------------

# One inverter beside the west pin drives a feed track to the centre of the
# core, where two inverters in parallel drive the west and east halves of a
# met5 spine along the middle band. The taps hang on the spine, so that every
# tap is the same two stages from the pin with the same polarity. A series
# driver at a cut of the spine would make the taps beyond it a stage later
# and inverted.
set driver_cell   sky130_fd_sc_hd__clkinv_16
set tap_cell      sky130_fd_sc_hd__clkbuf_16
set taps_per_half 8
set taps          [expr {2 * $taps_per_half}]
set trunk_y       [expr {($core_bottom + $core_top) / 2.0}]
set centre_x      [expr {($core_left + $core_right) / 2.0}]
set slice_width   [expr {($core_right - $core_left) / $taps}]

proc slice_of {inst} {
    global core_left slice_width taps dbu
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    expr {min($taps - 1, max(0, int(($x - $core_left) / $slice_width)))}
}

# Sinks by slice. Each slice has a tap for its flops and SRAM read clocks,
# and a gate tap beside it that feeds the slice's clock gates. Hung on the
# flops' tree, a gate would push every flop of the slice later by its own
# delay of about 0.6 ns. The spare gates of a slice are placed on a tap of
# their own after the trees are built (below).
set sinks       {}
set gate_sinks  {}
set gate_flops  {}
set spare_sinks {}
foreach pin [get_pins -of_objects [get_nets rx_clk] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set slice [slice_of $inst]
    if {[string match spare_*_gate [$inst getName]]} {
        dict lappend spare_sinks $slice [get_full_name $pin]
    } elseif {$inst in $gates} {
        dict lappend gate_sinks $slice [get_full_name $pin]
        foreach iterm [gate_loads $inst] {
            dict lappend gate_flops $slice [get_full_name [sta::db_to_sta_pin $iterm]]
        }
    } else {
        dict lappend sinks $slice [get_full_name $pin]
    }
}

# The trunk cells stand in the row at mid-height, held there, so that each
# input pin lies within a riser's reach of the spine lanes above it. Left to
# the legalizer, a tap moved 20 um away and its pin needed a lane of its own,
# which put 0.1 pF more met5 on its spine half.
set trunk_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $trunk_y * $dbu && $trunk_y * $dbu < [$box yMax]} {
        set trunk_row $row
        break
    }
}
set site_step [expr {round($site_width * $dbu)}]

# Sizes of the tap buffer and of the delay cells ahead of it, both in order
# of growing delay. The taps keep to clock buffers, whose inputs load the
# spine least. A delay cell stands on the spine in place of its tap, so only
# small inputs are taken: with clkbuf_16 and clkbuf_8 among them the far end
# of the west half reached 0.54 ns of transition.
set tap_sizes {
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
}
set spare_tap_cell sky130_fd_sc_hd__clkbuf_16
set spare_sizes $tap_sizes
set delay_cells {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1
}

# Spans of the trunk row taken by fixed cells (well taps) and by the trunk
# cells placed so far, each trunk cell at the width of the largest master it
# may take in the tap balance
set row_taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && [$box yMin] < [[$trunk_row getBBox] yMax]
        && [$box yMax] > [[$trunk_row getBBox] yMin]} {
        lappend row_taken [list [$box xMin] [$box xMax]]
    }
}
set widest 0
foreach master [concat $tap_sizes $delay_cells $driver_cell] {
    set widest [expr {max($widest, [[[ord::get_db] findMaster $master] getWidth])}]
}

# Left edge of the free span nearest x on the given side, in database units
proc trunk_spot {x side} {
    global row_taken widest site_step trunk_row
    set row_left [[$trunk_row getBBox] xMin]
    set step [expr {$side eq "west" ? -$site_step : $site_step}]
    set left [expr {$side eq "west" ? $x - $widest - $site_step : $x + $site_step}]
    set left [expr {$row_left + (($left - $row_left) / $site_step) * $site_step}]
    while 1 {
        set right [expr {$left + $widest}]
        set free 1
        foreach span $row_taken {
            if {$left < [lindex $span 1] + $site_step && $right + $site_step > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend row_taken [list $left $right]
            return $left
        }
        incr left $step
    }
}

# The cell takes over the loads and is fed from their old net. It is built in
# the database, because insert_buffer takes no inverters. Its output net
# carries the suffix _net, so that no net is named like a cell. A side of
# west puts the cell left of x, east right of it.
proc trunk_cell {master loads x name {side east} {left ""}} {
    global block dbu trunk_row trunk_cells trunk_nets
    set loads  [lmap load $loads { sta::sta_to_db_pin [get_pins $load] }]
    set input  [[lindex $loads 0] getNet]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $input
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $inst setOrient [$trunk_row getOrient]
    if {$left eq ""} {
        set left [trunk_spot [expr {round($x * $dbu)}] $side]
    }
    $inst setLocation $left [[$trunk_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend trunk_cells $name
    lappend trunk_nets ${name}_net
    return $name
}

# Taps, at the inner edge of their slices. The spine then ends 80 um short
# of the outer slice centres, which keeps its far end under the clock
# transition.
set trunk_cells {}
set trunk_nets  {}
set tap_nets    {}
set balance     {}

# The spine drivers keep the two spans beside the centre, which the taps of
# the middle slices would otherwise take
set spine_spots [dict create]
foreach half {west east} {
    dict set spine_spots $half [trunk_spot [expr {round($centre_x * $dbu)}] $half]
}
set half_pins   {west {} east {}}
for {set slice 0} {$slice < $taps} {incr slice} {
    set half [expr {$slice < $taps_per_half ? "west" : "east"}]
    set x [expr {$core_left + ($slice + ($half eq "west" ? 1.0 : 0.0)) * $slice_width}]
    if {[dict exists $sinks $slice]} {
        set tap [trunk_cell $tap_cell [dict get $sinks $slice] $x rx_clk_tap_$slice west]
        lappend tap_nets ${tap}_net
        lappend balance $tap [dict get $sinks $slice]
        dict lappend half_pins $half $tap/A
    }
    if {[dict exists $gate_sinks $slice]} {
        set gate_tap [trunk_cell $tap_cell [dict get $gate_sinks $slice] $x rx_clk_gate_tap_$slice]
        lappend tap_nets ${gate_tap}_net
        lappend balance $gate_tap [dict get $gate_flops $slice]
        dict lappend half_pins $half $gate_tap/A
    }
}

# Spine drivers at the centre and the root beside the pin. A second root
# would share the pin's load and leave 0.68 ns at the roots' inputs, where
# one root sees 0.35 ns.
set spine_pins {}
foreach half {west east} {
    lappend spine_pins [trunk_cell $driver_cell [dict get $half_pins $half] $centre_x rx_clk_spine_$half $half \
        [dict get $spine_spots $half]]/A
}
trunk_cell $driver_cell $spine_pins [expr {$core_left + 4.0}] rx_clk_root

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
puts "rx_clk trunk: $taps slices, [llength $trunk_cells] cells"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each tap grows its own tree, and reg_clk gets a small one at the south edge.
# Gate outputs are listed too, because a gate into 16 flops gives 0.22 ns at
# the clock pins at tt, against sign-off's 150 ps. A slice is 1.4 mm tall with
# its tap at mid-height, so spans of up to 800 um and clusters of at most 32
# sinks keep most trees to two levels.
set gate_nets [lmap gate $gates { [[$gate findITerm GCLK] getNet] getName }]
set trunk_nets [concat rx_clk [lmap net $trunk_nets { if {$net in $tap_nets} continue; set net }]]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

set max_branch 800
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
    set tree_options $::env(CTS_OPTIONS)
}
clock_tree_synthesis -clk_nets [concat $tap_nets $gate_nets reg_clk] -distance_between_buffers $max_branch \
    -apply_ndr none -sink_clustering_size 32 {*}$tree_options
report_cts -out_file $::env(REPORT_DIR)/cts_trees.txt

# The trunk script found no way into both pins of an inv_1 that the tree
# builder chose for a small spare tree, so no tree cell stays at size 1
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] && [regexp {^(sky130_fd_sc_hd__(clk)?(inv|buf))_1$} $master -> family]} {
        replace_cell [sta::db_to_sta_inst $inst] ${family}_2
        puts "tree cell [$inst getName] from $master to ${family}_2"
    }
}

# ----------------------------------------------------------------------------
# Spare taps
# ----------------------------------------------------------------------------

# The spare gates of a slice hang on a spare tap that drives them without a
# tree, fed from the output of the slice's flop tap. On the gate tap, the
# clusters in the far corners of a slice made its tree and gated flops 0.2 ns
# later, and a spare tap on the spine took the far end of the west half to
# 0.54 ns of transition with its riser and its tree's runs in the band. The
# tap is connected after the trees are built, so that the tree builder does
# not take it for a sink of the flop tree.
unset_dont_touch [get_nets rx_clk]
dict for {slice pins} $spare_sinks {
    set half [expr {$slice < $taps_per_half ? "west" : "east"}]
    set x [expr {$core_left + ($slice + ($half eq "west" ? 1.0 : 0.0)) * $slice_width}]
    set spare_tap [trunk_cell $spare_tap_cell $pins $x rx_clk_spare_tap_$slice]
    set input [[sta::sta_to_db_inst [get_cells $spare_tap]] findITerm A]
    $input disconnect
    $input connect [$block findNet rx_clk_tap_${slice}_net]
    lappend balance $spare_tap $pins
}
set_dont_touch [get_nets rx_clk]

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# The trees of the taps are built apart and differ in depth. A delay cell
# ahead of an early tap and the size of the tap buffer bring the mean
# latency of its registers to that of the latest tap.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# A spare gate's GATE and SCE are tied low, so the timer stops its clock
# there. Its flops are counted at the gate's clock pin plus the mean delay of
# the design's own gates, so that they line up with the gated flops.
proc mean_latency {pins} {
    global gate_delay
    set total 0.0
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {[string match spare_*_gate/CLK $name]} {
            set arrival [expr {$arrival + $gate_delay}]
        }
        set total [expr {$total + $arrival}]
    }
    expr {$total / [llength $pins]}
}

set rx_gate_pins [concat {*}[dict values $gate_sinks]]
set gate_delay 0.0
set delays {}
foreach gate $gates {
    set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
    if {[string match spare_*_gate [$gate getName]] || [get_full_name $clock_pin] ni $rx_gate_pins} {
        continue
    }
    set loads [lmap iterm [gate_loads $gate] { get_full_name [sta::db_to_sta_pin $iterm] }]
    lappend delays [expr {[mean_latency $loads] - [get_property $clock_pin arrival_max_rise]}]
}
set gate_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
puts [format "clock gates: %d on rx_clk, mean delay %.3f ns" [llength $delays] $gate_delay]

set tolerance 0.02
set tap_slew  0.25

proc load_slew {driver} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Best tap size with the delay cell in place, as {miss size}
proc best_size {tap pins} {
    global latest tolerance tap_sizes spare_sizes tap_slew
    set best {1e9 ""}
    set sizes [expr {[string match *spare_tap* $tap] ? $spare_sizes : $tap_sizes}]
    foreach size $sizes {
        replace_cell [get_cells $tap] $size
        estimate_parasitics -placement
        set miss [expr {$latest - [mean_latency $pins]}]
        if {$miss < -$tolerance} {
            break
        }
        if {$size ne [lindex $sizes 0] && [load_slew $tap/X] > $tap_slew} {
            break
        }
        if {abs($miss) < abs([lindex $best 0])} {
            set best [list $miss $size]
        }
    }
    return $best
}

unset_dont_touch [get_cells $trunk_cells]
unset_dont_touch [get_nets $trunk_nets]

# The aim lies 0.08 ns below the latest tap, which keeps its fastest size.
# After routing, the delayed taps came out later than their aim by several
# tens of ps, and the latest of them set the insertion delay.
# The spare taps follow the aim that the design's own taps set
set latest 0.0
foreach {tap pins} $balance {
    set design_pins [lsearch -all -inline -not $pins spare_*_gate/CLK]
    set spare_pins  [lsearch -all -inline $pins spare_*_gate/CLK]
    set design_mean [expr {[llength $design_pins] ? [mean_latency $design_pins] : 0.0}]
    set spare_mean  [expr {[llength $spare_pins] ? [mean_latency $spare_pins] : 0.0}]
    puts [format "%-20s design %3d at %.3f ns, spare %2d at %.3f ns" $tap [llength $design_pins] $design_mean \
        [llength $spare_pins] $spare_mean]
    set latest [expr {max($latest, $design_mean)}]
}
set latest [expr {$latest - 0.08}]

foreach {tap pins} $balance {
    lassign [best_size $tap $pins] miss size
    set choice [list $miss $size ""]

    if {abs($miss) > $tolerance} {
        set box [[sta::sta_to_db_inst [get_cells $tap]] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2.0}]]
        set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $tap/A] \
            -location $location -buffer_name ${tap}_delay -net_name ${tap}_delay_net]
        set delay [get_full_name $delay]

        # In the trunk row beside its tap, on the side away from the other
        # tap of the slice
        set delay_inst [sta::sta_to_db_inst [get_cells $delay]]
        if {[string match *gate_tap* $tap] || [string match *spare_tap* $tap]} {
            set left [trunk_spot [$box xMax] east]
        } else {
            set left [trunk_spot [$box xMin] west]
        }
        $delay_inst setOrient [$trunk_row getOrient]
        $delay_inst setLocation $left [[$trunk_row getBBox] yMin]
        $delay_inst setPlacementStatus FIRM
        foreach cell $delay_cells {
            replace_cell [get_cells $delay] $cell
            lassign [best_size $tap $pins] miss size
            if {$size ne "" && abs($miss) < abs([lindex $choice 0]) && [load_slew $delay/X] <= $tap_slew} {
                set choice [list $miss $size $cell]
            }
        }
        if {[lindex $choice 2] eq ""} {
            remove_buffers [get_cells $delay]
        } else {
            replace_cell [get_cells $delay] [lindex $choice 2]
            lappend trunk_cells $delay
            lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $delay/X]]]
        }
    }

    replace_cell [get_cells $tap] [lindex $choice 1]
    estimate_parasitics -placement
    puts [format "%-20s %.3f ns against %.3f ns" $tap [mean_latency $pins] $latest]
}

set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# A tree cell that the tree builder puts beside a tap leaves the trunk script
# no met4 track for its own risers, as happened to the root of a spare tap's
# tree. Such cells move six rows off the trunk row.
set tap_reach [expr {round(15.0 * $dbu)}]
set row_reach [expr {round(3 * $row_height * $dbu)}]
set trunk_boxes [lmap name $trunk_cells { [sta::sta_to_db_inst [get_cells $name]] getBBox }]
set trunk_mid [expr {round($trunk_y * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $trunk_mid) > $row_reach} {
        continue
    }
    foreach trunk_box $trunk_boxes {
        if {[$box xMax] > [$trunk_box xMin] - $tap_reach && [$box xMin] < [$trunk_box xMax] + $tap_reach} {
            set side [expr {([$box yMin] + [$box yMax]) / 2 >= $trunk_mid ? 1 : -1}]
            $inst setLocation [$box xMin] [expr {[$box yMin] + $side * round(6 * $row_height * $dbu)}]
            incr moved
            break
        }
    }
}
puts "tree cells moved off the taps: $moved"

# ----------------------------------------------------------------------------
# SRAM read selects
# ----------------------------------------------------------------------------

# The csb1 pin sits near a corner on the channel side of the macro. Its net
# comes in along the macro edge on met4, where no row is free for a diode,
# and the router then bridges it on met5. A buffer just outside the halo
# ends the long wire on a cell in the channel. It is kept from the timing
# repair, which would otherwise take it out again.
set select_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pin   [$inst findITerm csb1]
    set box   [$pin getBBox]
    set macro [$inst getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$pin_x > ([$macro xMin] + [$macro xMax]) / 2.0 / $dbu} {
        set x [expr {[$macro xMax] / double($dbu) + $macro_halo + 1.0}]
    } else {
        set x [expr {[$macro xMin] / double($dbu) - $macro_halo - 4.0}]
    }
    set name sram_select_[llength $select_buffers]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [sta::db_to_sta_pin $pin] \
        -location [list $x $pin_y] -buffer_name $name -net_name ${name}_net]
    lappend select_buffers [get_full_name $buffer]
}
set_dont_touch [get_cells $select_buffers]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Timing repair would otherwise size the SRAM write-clock gates down to
# sdlclkp_1
set_dont_touch [lmap gate $gates { sta::db_to_sta_inst $gate }]

# Port budgets count from the mean arrival of the built tree
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0.1
repair_design
repair_timing -hold -hold_margin 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_report cts
check_names

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
