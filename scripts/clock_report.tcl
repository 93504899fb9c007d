# ============================================================================
# clock_report.tcl
# Clock skew, insertion delay and trunk rule
# ============================================================================

set scripts [file dirname [info script]]
source [file join $scripts common.tcl]
source [file join $scripts clock_tree.tcl]
source [file join $scripts spare_map.tcl]

set skew_limit      0.6
set insertion_limit 3.5
set clock_slew      0.5
set trunk_layers    {met4 met5}

# Wire below met4 up to this length (um) is taken as the way into a pin, since
# a pin under a met4 strap is reached from the next free track
set access_length   5.0

set corner $::env(CORNER)

# Spares that a metal-only change uses are design cells, and the spare flops
# that it holds in reset stay spares behind a used gate
set spare_map  [read_spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : ""}]]
set used_cells [spare_map_cells $spare_map $::used_spare_roles]
set held_cells [spare_map_cells $spare_map held]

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
# macro clock pin of a clock, with the derates of the corner. A spare flop
# that the timer gives no arrival is counted apart, and any other pin without
# one stops the check. The result is {pins earliest earliest_pin latest
# latest_pin spares_in spares_out}.
proc spare_pin {name} {
    expr {[regexp {^(spare_[^/]+_flop_[0-9]+)/} $name -> cell] && $cell ni $::used_cells}
}

proc ns {value} {
    if {$value eq ""} {
        return "none"
    }
    format %.3f $value
}

proc arrival_of {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
        return ""
    }
    return $arrival
}

proc clock_spread {clock} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        error "$clock reaches no register"
    }
    set latest     -1e9
    set earliest   1e9
    set pins       0
    set spares_in  0
    set spares_out 0
    foreach pin $sinks {
        set name    [get_full_name $pin]
        set arrival [arrival_of $pin]
        if {$arrival eq ""} {
            if {![spare_pin $name]} {
                error "no $clock arrival at $name"
            }
            incr spares_out
            continue
        }
        if {[spare_pin $name]} {
            incr spares_in
        }
        incr pins
        if {$arrival > $latest} {
            set latest     $arrival
            set latest_pin $name
        }
        if {$arrival < $earliest} {
            set earliest     $arrival
            set earliest_pin $name
        }
    }
    list $pins $earliest $earliest_pin $latest $latest_pin $spares_in $spares_out
}

set spreads [dict create]
foreach clock $clock_ports {
    dict set spreads $clock [clock_spread $clock]
}

proc spare_note {spares_in spares_out} {
    set notes {}
    if {$spares_out} {
        lappend notes "$spares_out spare flops left out, which the timer gives no clock behind their tied-off gates"
    }
    if {$spares_in} {
        lappend notes "$spares_in spare flops included"
    }
    expr {[llength $notes] ? ", [join $notes {, }]" : ""}
}

# reg_clk has no limit of its own, so only rx_clk is held to them
lassign [dict get $spreads rx_clk] pin_count earliest earliest_pin latest latest_pin spares_in spares_out
set skew [expr {$latest - $earliest}]
result rx_clk_skew/$corner [expr {$skew <= $skew_limit}] \
    [format "%.3f ns (limit %.1f) from %s to %s over %d pins, parasitics %s%s" \
        $skew $skew_limit $earliest_pin $latest_pin $pin_count $parasitics [spare_note $spares_in $spares_out]]
result rx_clk_insertion/$corner [expr {$latest <= $insertion_limit}] \
    [format "%.3f ns (limit %.1f) at %s" $latest $insertion_limit $latest_pin]

# ----------------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------------

# The gate of the port cluster is on reg_clk, every other one on rx_clk
proc spare_clock {gate_name} {
    expr {[string match spare_port_* $gate_name] ? "reg_clk" : "rx_clk"}
}

proc pin_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return "NULL"
}

proc driver_text {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "unconnected"
    }
    set driver [pin_driver $iterm]
    if {$driver eq "NULL"} {
        return "on [plain [$net getName]] without a cell driver"
    }
    format "on %s from %s/%s (%s)" [plain [$net getName]] [plain [[$driver getInst] getName]] \
        [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName]
}

set map_faults {}
foreach name [concat $used_cells $held_cells] {
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
        lappend map_faults $name
    }
}
if {[llength $spare_map]} {
    result spare_map [expr {![llength $map_faults]}] \
        [format "%d used and %d held spares in the spare map, %d not a spare of the layout (limit 0)%s" \
            [llength $used_cells] [llength $held_cells] [llength $map_faults] \
            [expr {[llength $map_faults] ? ": [join [lrange $map_faults 0 4] {, }]" : ""}]]
}

set spare_gates {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $used_cells} {
        continue
    }
    if {[regexp {^spare_.*_gate$} $name]} {
        lappend spare_gates $inst
    } elseif {[regexp {^spare_.*_flop_[0-9]+$} $name]} {
        lappend spare_flops $inst
    }
}

# A tie cell's LO, of any cell or of the one whose name starts with prefix
proc tied_low {iterm {prefix ""}} {
    if {$iterm eq "NULL"} {
        return 0
    }
    set driver [pin_driver $iterm]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "LO"} {
        return 0
    }
    set tie [$driver getInst]
    expr {[string match *__conb_* [[$tie getMaster] getName]] && [string match "${prefix}*" [$tie getName]]}
}

# GATE and SCE from a tie cell's LO, CLK on the cluster's clock
set gate_faults {}
foreach gate $spare_gates {
    set name [$gate getName]
    if {[cell_kind $gate] ne "gate"} {
        lappend gate_faults "$name is a [[$gate getMaster] getName]"
        continue
    }
    foreach pin_name {GATE SCE} {
        set iterm [$gate findITerm $pin_name]
        if {![tied_low $iterm]} {
            lappend gate_faults "$name/$pin_name [driver_text $iterm], not a tie cell's LO"
        }
    }
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
    if {$clocks ne [spare_clock $name]} {
        lappend gate_faults "$name/CLK on clock [expr {[llength $clocks] ? [join $clocks ,] : {none}}], not [spare_clock $name]"
    }
}
if {![llength $spare_gates]} {
    result spare_gate_ties 0 "no spare clock gate in the layout"
} else {
    result spare_gate_ties [expr {![llength $gate_faults]}] \
        [format "%d of %d spare gates with GATE or SCE off a tie cell's LO or on the wrong clock (limit 0)%s" \
            [llength $gate_faults] [llength $spare_gates] \
            [expr {[llength $gate_faults] ? ": [join [lrange $gate_faults 0 4] {; }]" : ""}]]
}

# Each spare flop on the GCLK of a spare gate, or of a gate that the spare
# map lists as used
set spare_gate_names [lmap gate $spare_gates { $gate getName }]
set flop_faults {}
set gate_flops  [dict create]
set used_gates  [dict create]
foreach flop $spare_flops {
    set name   [$flop getName]
    set iterm  [$flop findITerm CLK]
    set driver [expr {$iterm eq "NULL" ? "NULL" : [pin_driver $iterm]}]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
        set gate_name [[$driver getInst] getName]
        if {$gate_name in $spare_gate_names} {
            dict lappend gate_flops $gate_name $name
            continue
        }
        if {[cell_kind [$driver getInst]] eq "gate"} {
            dict lappend used_gates $gate_name $name
            continue
        }
    }
    lappend flop_faults "$name/CLK [expr {$iterm eq "NULL" ? "missing" : [driver_text $iterm]}]"
}
result spare_flop_clocks [expr {[llength $spare_flops] && ![llength $flop_faults]}] \
    [format "%d of %d spare flops on neither a spare gate's nor a used gate's GCLK (limit 0)%s" \
        [llength $flop_faults] [llength $spare_flops] \
        [expr {[llength $flop_faults] ? ": [join [lrange $flop_faults 0 4] {; }]" : ""}]]

# A spare flop behind a used gate is clocked whenever the gate opens and in
# shift, outside every chain. The spare map must list it as held, and it
# must stay in reset from its own cluster's tie, with D, SCD and SCE low, so
# that it holds 0.
set held_faults {}
set held_count  0
set behind_used {}
dict for {gate_name names} $used_gates {
    foreach name $names {
        incr held_count
        lappend behind_used $name
        if {$name ni $held_cells} {
            lappend held_faults "$name behind used gate $gate_name is not held in the spare map"
        }
        set flop    [$block findInst $name]
        set cluster [regsub {_flop_[0-9]+$} $name ""]
        set iterm   [$flop findITerm RESET_B]
        if {![tied_low $iterm ${cluster}_]} {
            lappend held_faults "$name/RESET_B [driver_text $iterm], not the LO of a ${cluster} tie cell"
        }
        foreach pin_name {D SCD SCE} {
            set iterm [$flop findITerm $pin_name]
            if {![tied_low $iterm]} {
                lappend held_faults "$name/$pin_name [driver_text $iterm], not a tie cell's LO"
            }
        }
    }
}
foreach name $held_cells {
    if {$name ni $behind_used} {
        lappend held_faults "$name is held in the spare map but is not a spare flop behind a used gate"
    }
}
result used_gate_spares [expr {![llength $held_faults]}] \
    [format "%d spare flops behind a used gate, %d faults against the spare map or the reset and ties that hold them at 0 (limit 0)%s" \
        $held_count [llength $held_faults] \
        [expr {[llength $held_faults] ? ": [join [lrange $held_faults 0 4] {; }]" : ""}]]

# Ranges of the design's own sinks, registers and macros from the spreads
# above, clock gates by their CLK pins
proc design_gate_range {clock} {
    global block
    set low  1e9
    set high -1e9
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] ne "gate" || $inst in $::spare_gates} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} {
            continue
        }
        set arrival [arrival_of $pin]
        if {$arrival ne ""} {
            set low  [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
    }
    list $low $high
}

# The timer takes GCLK of a gate with GATE and SCE tied low as constant 0, so
# a spare flop gets no clock. Case analysis then sets GATE to 1 on every spare
# gate, as a change that uses the cluster would, to time the flops.
set unclocked 0
foreach flop $spare_flops {
    if {[arrival_of [get_pins [$flop getName]/CLK]] eq ""} {
        incr unclocked
    }
}
if {$unclocked} {
    puts "spare flops: $unclocked of [llength $spare_flops] without a clock arrival, since the timer holds GCLK of a tied-off gate at 0;\
          their arrivals below are taken with GATE set to 1 by case analysis and stay out of the skew and insertion figures"
    set_case_analysis 1 [get_pins -quiet [lmap gate $spare_gates { expr {"[$gate getName]/GATE"} }]]
} elseif {[llength $spare_flops]} {
    puts "spare flops: the timer clocks all [llength $spare_flops] through their tied-off gates, so the skew and insertion figures include them"
}

# A spare arrival inside the design's own range passes, since the skew and
# insertion results above already judge that range
proc widens {low high arrival} {
    global skew_limit insertion_limit
    if {$arrival >= $low && $arrival <= $high} {
        return 0
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    expr {$high - $low > $skew_limit || $high > $insertion_limit}
}

set balance_faults {}
set gate_ranges [dict create]
foreach clock $clock_ports {
    dict set gate_ranges $clock [design_gate_range $clock]
}
foreach gate $spare_gates {
    set name  [$gate getName]
    set clock [spare_clock $name]
    lassign [dict get $spreads $clock] pin_count earliest earliest_pin latest latest_pin
    lassign [dict get $gate_ranges $clock] gate_low gate_high
    set gate_arrival [arrival_of [get_pins $name/CLK]]

    set flop_arrivals {}
    foreach flop [expr {[dict exists $gate_flops $name] ? [dict get $gate_flops $name] : {}}] {
        set arrival [arrival_of [get_pins $flop/CLK]]
        lappend flop_arrivals [ns $arrival]

        # reg_clk has no limits, so its spare is listed only
        if {$clock ne "rx_clk"} {
            continue
        }
        if {$arrival eq ""} {
            lappend balance_faults "$flop/CLK has no arrival"
        } elseif {[widens $earliest $latest $arrival]} {
            lappend balance_faults [format "%s/CLK at %.3f ns against %.3f to %.3f ns" $flop $arrival $earliest $latest]
        }
    }

    # A spare gate drives two flops and is quicker than the design's gates,
    # so it is balanced later than they are and judged by its flops alone
    if {$clock eq "rx_clk" && $gate_arrival eq ""} {
        lappend balance_faults "$name/CLK has no arrival"
    }
    puts [format "spare %-18s %-7s CLK %s ns (design gates %s), flops %s ns (design sinks %.3f to %.3f)" \
        $name $clock [ns $gate_arrival] \
        [expr {$gate_low <= $gate_high ? "[ns $gate_low] to [ns $gate_high]" : "none"}] \
        [expr {[llength $flop_arrivals] ? [join $flop_arrivals " "] : "none"}] $earliest $latest]
}

# A used gate is a design gate, and its flops, the held spare among them,
# are clocked sinks in the skew and insertion figures above
dict for {gate_name names} $used_gates {
    set gate      [$block findInst $gate_name]
    set gate_clk  [sta::db_to_sta_pin [$gate findITerm CLK]]
    set arrivals  {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isOutputSignal] || [cell_kind $sink] ne "register"} {
            continue
        }
        set arrival [ns [arrival_of [sta::db_to_sta_pin [$sink findITerm CLK]]]]
        set kind    [expr {[$sink getName] in $names ? "held spare" : "design"}]
        lappend arrivals "[plain [$sink getName]] ($kind) $arrival"
    }
    set clocks [lmap clock [get_property $gate_clk clocks] { get_name $clock }]
    puts [format "used gate %s %s CLK %s ns, flops %s ns" [plain $gate_name] [join $clocks ,] \
        [ns [arrival_of $gate_clk]] [join $arrivals ", "]]
}

result spare_balance/$corner [expr {[llength $spare_gates] && ![llength $balance_faults]}] \
    [format "%d spare gates and flops on rx_clk take the design's sinks past the skew (%.1f) or insertion (%.1f) limit (limit 0)%s" \
        [llength $balance_faults] $skew_limit $insertion_limit \
        [expr {[llength $balance_faults] ? ": [join [lrange $balance_faults 0 4] {; }]" : ""}]]

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Every pin on the clock networks of both clocks, trunk, trees, gates and
# clock pins, against the clock limit. Sign-off holds clock pins to the data
# limit. At an SRAM clock pin the timer gives the slew on the macro's own
# 10-90% scale, on which its limit is stated. The spare gates are enabled by
# the case analysis above, so their flops' pins count with a live clock.
# clock_loads walks from every port in clock_ports, so it is given one port
# at a time.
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
    lassign [dict get $spreads $clock] pin_count earliest earliest_pin latest latest_pin spares_in spares_out
    lassign [dict get $slews $clock] network_pins slew slew_pin
    puts [format "%s at %s: insertion %.3f ns at %s, skew %.3f ns over %d pins%s, clock transition %.3f ns at %s over %d pins" \
        $clock $corner $latest $latest_pin [expr {$latest - $earliest}] $pin_count [spare_note $spares_in $spares_out] \
        $slew $slew_pin $network_pins]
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
