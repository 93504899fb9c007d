# ============================================================================
# clock_report.tcl
# rx_clk skew, insertion delay and clock trunk rule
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
# macro clock pin of rx_clk, with the derates of the corner
set sinks  [all_registers -clock rx_clk -clock_pins]
set latest   -1e9
set earliest 1e9
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        error "no rx_clk arrival at [get_full_name $pin]"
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
if {![llength $sinks]} {
    error "rx_clk reaches no register"
}

set skew [expr {$latest - $earliest}]
result rx_clk_skew/$corner [expr {$skew <= $skew_limit}] \
    [format "%.3f ns (limit %.1f) from %s to %s over %d pins, parasitics %s" \
        $skew $skew_limit $earliest_pin $latest_pin [llength $sinks] $parasitics]
result rx_clk_insertion/$corner [expr {$latest <= $insertion_limit}] \
    [format "%.3f ns (limit %.1f) at %s" $latest $insertion_limit $latest_pin]

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Every pin on the clock networks of both clocks, trunk, trees, gates and
# clock pins, against the clock limit. Sign-off holds clock pins to the data
# limit. At an SRAM clock pin the timer gives the slew on the macro's own
# 10-90% scale, on which its limit is stated.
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
result clock_transition/$corner [expr {$worst_slew <= $clock_slew}] \
    [format "%.3f ns (limit %.1f) at %s over %d clock network pins" $worst_slew $clock_slew $worst_slew_pin $clock_pins]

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
foreach pin $sinks {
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
