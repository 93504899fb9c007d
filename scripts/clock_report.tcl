# ============================================================================
# clock_report.tcl
# Clock skew, insertion delay and trunk rule
# ============================================================================

set scripts [file dirname [info script]]
source [file join $scripts common.tcl]
source [file join $scripts clock_tree.tcl]

set skew_limit      0.6
set insertion_limit 3.5
set clock_slew      0.5
set trunk_layers    {met4 met5}

# Wire below met4 up to this length (um) is taken as the way into a pin, since
# a pin under a met4 strap is reached from the next free track
set access_length   5.0

set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set block [read_layout $::env(LAYOUT_DB)]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

# Skew is the spread of the latest rising arrival over every register and
# macro clock pin of a clock, with the derates of the corner. The result is
# {pins earliest earliest_pin latest latest_pin}.
proc clock_spread {clock} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        error "$clock reaches no register"
    }
    set latest   -1e9
    set earliest 1e9
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        if {$arrival > $latest} {
            set latest     $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest     $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    list [llength $sinks] $earliest $earliest_pin $latest $latest_pin
}

set spreads [dict create]
foreach clock $clock_ports {
    dict set spreads $clock [clock_spread $clock]
}

# reg_clk has no limit of its own, so only rx_clk is held to them
lassign [dict get $spreads rx_clk] pin_count earliest earliest_pin latest latest_pin
set skew [expr {$latest - $earliest}]
result rx_clk_skew/$corner [expr {$skew <= $skew_limit}] \
    [format "%.3f ns (limit %.1f) from %s to %s over %d pins, parasitics %s" \
        $skew $skew_limit $earliest_pin $latest_pin $pin_count $parasitics]
result rx_clk_insertion/$corner [expr {$latest <= $insertion_limit}] \
    [format "%.3f ns (limit %.1f) at %s" $latest $insertion_limit $latest_pin]

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Every pin on the clock networks of both clocks, trunk, trees, gates and
# clock pins, against the clock limit. Sign-off holds clock pins to the data
# limit. At an SRAM clock pin the timer gives the slew on the macro's own
# 10-90% scale, on which its limit is stated. clock_loads walks from every
# port in clock_ports, so it is given one port at a time.
set all_ports $clock_ports
set slews [dict create]
foreach clock $all_ports {
    set clock_ports [list $clock]
    set worst_slew 0.0
    set worst_slew_pin ""
    set clock_pins 0
    dict for {net load} [clock_loads $block] {
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            incr clock_pins
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {![string is double -strict $slew]} {
                    error "no $property at [get_full_name $pin]"
                }
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_slew_pin [get_full_name $pin]
                }
            }
        }
    }
    dict set slews $clock [list $clock_pins $worst_slew $worst_slew_pin]
}
set clock_ports $all_ports

set clock_pins [tcl::mathop::+ {*}[lmap clock $clock_ports { lindex [dict get $slews $clock] 0 }]]
set worst [lindex [lsort -real -decreasing -index 1 [dict values $slews]] 0]
lassign $worst network_pins worst_slew worst_slew_pin
result clock_transition/$corner [expr {$worst_slew <= $clock_slew}] \
    [format "%.3f ns (limit %.1f) at %s over %d clock network pins" $worst_slew $clock_slew $worst_slew_pin $clock_pins]

# Figures of each clock
foreach clock $clock_ports {
    lassign [dict get $spreads $clock] pin_count earliest earliest_pin latest latest_pin
    lassign [dict get $slews $clock] network_pins slew slew_pin
    puts [format "%s at %s: insertion %.3f ns at %s, skew %.3f ns over %d pins, clock transition %.3f ns at %s over %d pins" \
        $clock $corner $latest $latest_pin [expr {$latest - $earliest}] $pin_count $slew $slew_pin $network_pins]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Cells between the rx_clk pin and each register or macro clock pin, clock
# gates and delay cells included, for the stage budget
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set net_stages [dict create]
proc stages_to {net} {
    global net_stages
    set name [$net getName]
    if {[dict exists $net_stages $name]} {
        return [dict get $net_stages $name]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
        set count 0
    } else {
        switch [cell_kind $driver] {
            gate {
                set input [$driver findITerm CLK]
            }
            repeater {
                set input [$driver findITerm A]
            }
            default {
                error "clock net [$net getName] is driven by [$driver getName], neither a repeater nor a gate"
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock driver [$driver getName] has no clock input"
        }
        set count [expr {[stages_to [$input getNet]] + 1}]
    }
    dict set net_stages $name $count
    return $count
}

set most_stages 0
foreach pin [all_registers -clock rx_clk -clock_pins] {
    set count [stages_to [[sta::sta_to_db_pin $pin] getNet]]
    if {$count > $most_stages} {
        set most_stages $count
        set deepest_pin [get_full_name $pin]
    }
}
puts [format "rx_clk stages: at most %d cells from the pin, at %s" $most_stages $deepest_pin]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "the layout has no routed wires"
}

set tech [ord::get_db_tech]
proc trunk_faults {net} {
    global tech trunk_layers access_length
    set faults {}

    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        lappend faults "no non-default rule"
    } else {
        foreach layer_name $trunk_layers {
            set layer      [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"
                || [$layer_rule getWidth] < 2 * [$layer getMinWidth]
                || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                lappend faults "rule [$rule getName] under twice the width or spacing on $layer_name"
            }
        }
    }

    set shapes [net_shapes $net]
    if {![llength $shapes]} {
        lappend faults "not routed"
    }
    foreach shape $shapes {
        lassign $shape kind name dx dy
        if {$kind eq "via"} {
            continue
        }
        set width  [expr {min($dx, $dy)}]
        set length [microns [expr {max($dx, $dy) - $width}]]
        if {$name ni $trunk_layers && $length > $access_length} {
            lappend faults [format "%.1f um on %s" $length $name]
        }
        if {$name in $trunk_layers && $length > $access_length && $width < 2 * [[$tech findLayer $name] getMinWidth]} {
            lappend faults [format "%.2f um wide on %s" [microns $width] $name]
        }
    }
    return [lsort -unique $faults]
}

set trunks [trunk_nets $block]
set broken {}
foreach net $trunks {
    set faults [trunk_faults $net]
    if {[llength $faults]} {
        lappend broken "[plain [$net getName]] ([join [lrange $faults 0 2] {, }])"
    }
}
if {![llength $trunks]} {
    result trunk_rule 0 "no clock net above the leaves, so no clock tree was found"
} else {
    result trunk_rule [expr {![llength $broken]}] \
        [format "%d of %d clock nets above the leaves break the rule (limit 0)%s" \
            [llength $broken] [llength $trunks] \
            [expr {[llength $broken] ? ": [join [lrange $broken 0 4] {; }]" : ""}]]
}

finish
