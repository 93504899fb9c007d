# ============================================================================
# antennas.tcl
# Signal routing and antenna cure after the first route
# ============================================================================

set antenna_diode  sky130_fd_sc_hd__diode_2
set antenna_buffer sky130_fd_sc_hd__buf_8

# A buffer for a pin this close to a macro (um) goes outside its halo
set antenna_macro_reach 20.0

proc legalize {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
}

# Every routed net stays on met1-met4. The router's own antenna cure is left
# out where the tool options say so, since its bridges climb a layer.
proc route_signals {stage} {
    global signal_layers
    set route_options {}
    if {[info exists ::env(ROUTE_OPTIONS)]} {
        set route_options $::env(ROUTE_OPTIONS)
    }
    lassign [split $signal_layers -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$route_options \
        -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt -verbose 1
}

# Diodes in rounds while the count falls
proc diode_rounds {stage} {
    global antenna_diode
    set antenna_options {}
    if {[info exists ::env(ANTENNA_OPTIONS)]} {
        set antenna_options $::env(ANTENNA_OPTIONS)
    }
    set report $::env(REPORT_DIR)/${stage}_antenna.rpt
    set antennas [check_antennas -report_file $report]
    set previous [expr {$antennas + 1}]
    while {$antennas > 0 && $antennas < $previous} {
        set previous $antennas
        repair_antennas $antenna_diode -ratio_margin 30 -diode_only {*}$antenna_options
        legalize
        global_connect
        route_signals $stage
        set antennas [check_antennas -report_file $report]
    }
    return $antennas
}

# Violating input pins from an antenna report, as {net pin}
proc antenna_pins {report} {
    set pins {}
    set file [open $report]
    set net ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [string map {\\ ""} $name]
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin [string map {\\ ""} $name]
        } elseif {[string match *VIOLATED* $line]} {
            lappend pins [list $net $pin]
        }
    }
    close $file
    lsort -unique $pins
}

proc box_distance {box x y} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    expr {hypot($dx, $dy)}
}

# Place for a buffer that drives a pin at x y beside or on a macro: the
# point itself where it lies outside the halo, else the point pushed out
# across the nearest edge of the halo
proc outside_halo {macro x y} {
    global macro_halo
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round(($macro_halo + 2.0) * $dbu)}]
    set box    [$macro getBBox]
    set left   [expr {[$box xMin] - $margin}]
    set right  [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top    [expr {[$box yMax] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                    [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# A net that runs along a macro finds no row for a diode beside its wire,
# and a long wire into a small gate can be beyond what diodes cure. Each
# violating input pin gets a buffer, whose larger gate ends the long wire on
# a cell in the rows, where the diode rounds reach it. Next to a macro, the
# macro's own pins included, the buffer goes outside the halo.
proc buffer_antenna_pins {stage} {
    global antenna_buffer antenna_macro_reach
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {$antenna_macro_reach * $dbu}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

    set places {}
    foreach item [antenna_pins $::env(REPORT_DIR)/${stage}_antenna.rpt] {
        lassign $item name pin
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        foreach macro $macros {
            if {[box_distance [$macro getBBox] $x $y] <= $reach} {
                set location [outside_halo $macro $x $y]
                break
            }
        }
        lappend places [list $iterm $location]
    }
    if {![llength $places]} {
        return {}
    }

    global_route -start_incremental
    set buffers {}
    foreach place $places {
        lassign $place iterm location
        set net [$iterm getNet]

        # A clock gate is held against resizing, which also stops a buffer
        # ahead of its pins, so the hold is lifted for the insertion
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $antenna_buffer -load_pins [sta::db_to_sta_pin $iterm] \
            -location $location -buffer_name antenna_buffer -net_name antenna_buffer_net]
        $load setDoNotTouch $held
        set_dont_touch $buffer
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend buffers [get_full_name $buffer]
        puts [format "antenna buffer %s at %.2f %.2f for %s/%s" [get_full_name $buffer] {*}$location \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    legalize
    global_connect
    global_route -end_incremental
    return $buffers
}

# Diodes first, then buffers and diodes again
proc cure_antennas {stage} {
    set antennas [diode_rounds $stage]
    if {$antennas > 0 && [llength [buffer_antenna_pins $stage]]} {
        route_signals $stage
        set antennas [diode_rounds $stage]
    }
    return $antennas
}
