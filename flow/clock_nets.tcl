# ============================================================================
# clock_nets.tcl
# Clock nets above the leaves and the signal nets
# ============================================================================

# The trunk rule goes to the nets that the clock check holds to it: nets
# that drive a buffer or inverter of a tree, and nets into clock gates with
# more than 24 loads or a tree of their own. Nets into flops, SRAM clock pins
# and small gates (the leaves) keep the default rule.
source [file join [file dirname [info script]] .. scripts clock_tree.tcl]

proc tree_cell {inst} {
    set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc upper_clock_nets {} {
    lmap net [trunk_nets [ord::get_db_block]] { $net getName }
}

# Timing objects of every routed net that is neither a supply nor above the
# leaves of a clock tree
proc signal_nets {upper} {
    set skip [dict create]
    foreach name $upper {
        dict set skip $name 1
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
            continue
        }
        lappend nets [sta::db_to_sta_net $net]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The router keeps the trunk rule poorly near pins and takes horizontal runs
# on met4 with met3 dips under every met4 strap. The nets above the leaves are
# therefore drawn here before detailed routing: a met5 run at the rule width
# in a lane clear of the met5 straps, a met4 riser at the rule width to each
# pin, and a short met1-met3 stack into the pin. The router loads sound wires
# as they are.
set trunk_pin_layers  {met1 li1}
set trunk_met3_reach  4.6
set trunk_met2_step   0.6
set trunk_input_reach 12.0

proc box_gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
    expr {hypot($dx, $dy)}
}

# Shapes by layer in buckets of 20 um along x, as {box owner}
proc occupy {layer box owner} {
    global occupancy
    lassign $box x1 y1 x2 y2
    for {set bucket [expr {int(floor($x1 / 20000.0))}]} {$bucket <= int(floor($x2 / 20000.0))} {incr bucket} {
        dict lappend occupancy $layer,$bucket [list $box $owner]
    }
}

proc is_free {layer box owner spacing} {
    global occupancy
    lassign $box x1 y1 x2 y2
    for {set bucket [expr {int(floor(($x1 - $spacing) / 20000.0))}]} {$bucket <= int(floor(($x2 + $spacing) / 20000.0))} {incr bucket} {
        if {![dict exists $occupancy $layer,$bucket]} {
            continue
        }
        foreach item [dict get $occupancy $layer,$bucket] {
            lassign $item other other_owner
            if {$other_owner ne $owner && [box_gap $box $other] < $spacing} {
                return 0
            }
        }
    }
    return 1
}

# Master shape of an instance in the layout's frame
proc placed_box {inst shape} {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]
}

# Largest pin shape of an instance terminal as {layer box}, on met1 where
# the pin has met1, else on li1
proc pin_rect {iterm} {
    global trunk_pin_layers
    set inst [$iterm getInst]
    foreach layer $trunk_pin_layers {
        set best {}
        set best_area 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
                    continue
                }
                lassign [placed_box $inst $shape] x1 y1 x2 y2
                set area [expr {($x2 - $x1) * ($y2 - $y1)}]
                if {$area > $best_area} {
                    set best_area $area
                    set best [list $x1 $y1 $x2 $y2]
                }
            }
        }
        if {[llength $best]} {
            return [list $layer $best]
        }
    }
    return {}
}

# met1 of the pins and obstructions of a cell, entered once. The smaller
# met1 shapes of a pin are kept apart from its largest, since a via pad
# next to them leaves a notch.
proc occupy_cell {inst} {
    global occupied_cells
    if {[dict exists $occupied_cells $inst]} {
        return
    }
    dict set occupied_cells $inst 1
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set owner pin
        if {[$iterm getNet] ne "NULL"} {
            set owner [[$iterm getNet] getName]
        }
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set largest [lindex [pin_rect $iterm] 1]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met1"} {
                    set box [placed_box $inst $shape]
                    occupy met1 $box [expr {$box eq $largest ? $owner : "$owner:ear"}]
                }
            }
        }
    }
    foreach shape [$master getObstructions] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met1"} {
            occupy met1 [placed_box $inst $shape] obstruction
        }
    }
}

proc trunk_wire_setup {} {
    global occupancy occupied_cells trunk_lanes block tech dbu
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set occupancy [dict create]
    set occupied_cells [dict create]

    # Supply straps on met4 and met5, the met2 and met3 pads of their via
    # stacks down to the rails, and macros on met2 to met4
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                        if {$layer in {met2 met3}} {
                            occupy $layer $rect supply
                        }
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer in {met4 met5}} {
                    occupy $layer $rect supply
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach layer {met2 met3 met4} {
                occupy $layer $rect macro
            }
        }
    }

    # Lanes on the met5 tracks of the core. A lane is taken where its run
    # keeps the rule spacing from the straps and other runs.
    set core [$block getCoreArea]
    set trunk_lanes {}
    for {set y [expr {[$core yMin] + 1700}]} {$y < [$core yMax]} {incr y 3400} {
        set y [expr {(($y - 1700) / 3400) * 3400 + 1700}]
        lappend trunk_lanes $y
    }
}

# Way from a pin up to met4 as {px py y3 rx}, or {} where none is free. Points
# along the pin are tried from its middle out, with the met2 step towards
# the middle of the cell first.
proc pin_access {iterm owner} {
    global trunk_met3_reach trunk_met2_step dbu
    set shape [pin_rect $iterm]
    if {![llength $shape]} {
        return {}
    }
    lassign $shape pin_layer rect
    lassign $rect x1 y1 x2 y2
    occupy_cell [$iterm getInst]
    set cell [[$iterm getInst] getBBox]

    # A met1 pin takes the via to met2 on its own strip, with no contact
    # from li1 next to the cell's own contacts
    if {$pin_layer eq "met1"} {
        set margin 160
        set low  [expr {max((($y1 + $y2) / 10) * 5, [$cell yMin] + 530)}]
        set high [expr {min((($y1 + $y2) / 10) * 5, [$cell yMax] - 530)}]
    } else {
        set margin 85
        set low  [expr {max($y1 + 85, [$cell yMin] + 530)}]
        set high [expr {min($y2 - 85, [$cell yMax] - 530)}]
    }
    if {$low > $high} {
        return {}
    }
    set centre_x [expr {(($x1 + $x2) / 10) * 5}]
    set centre_y [expr {($low + $high) / 2}]
    set points {}
    for {set px [expr {$x1 + $margin}]} {$px <= $x2 - $margin} {incr px 170} {
        for {set py $low} {$py <= $high} {incr py 170} {
            lappend points [list [expr {abs($px - $centre_x) + abs($py - $centre_y)}] $px $py]
        }
    }

    # The middle of a met1 strip is clear of the smaller shapes at its ends
    if {$pin_layer eq "met1"} {
        lappend points [list 0 $centre_x $low]
    }
    if {![llength $points]} {
        lappend points [list 0 $centre_x $centre_y]
    }
    set middle [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set reach [expr {round($trunk_met3_reach * $dbu)}]

    # Risers of one net stand on one track or 1.6 um apart, the pitch of two
    # via4 cuts. The second pass drops that where no other way is free.
    foreach strict {1 0} {
        set way [pin_way $points $middle $reach $owner $strict]
        if {[llength $way]} {
            return [concat $way [list $pin_layer]]
        }
    }
    return {}
}

proc pin_way {points middle reach owner strict} {
    global trunk_met2_step dbu trunk_risers
    foreach point [lsort -integer -index 0 $points] {
        lassign $point distance px py
        set met1 [list [expr {$px - 160}] [expr {$py - 145}] [expr {$px + 160}] [expr {$py + 145}]]
        if {![is_free met1 $met1 $owner 140]} {
            continue
        }
        set step [expr {round($trunk_met2_step * $dbu)}]
        if {$py > $middle} {
            set step [expr {-$step}]
        }
        foreach y3 [list [expr {$py + $step}] [expr {$py - $step}] [expr {$py + 2 * $step}] [expr {$py - 2 * $step}] \
                         [expr {$py + 3 * $step}] [expr {$py - 3 * $step}]] {
            set met2 [list [expr {$px - 140}] [expr {min($py, $y3) - 185}] [expr {$px + 140}] [expr {max($py, $y3) + 185}]]
            if {![is_free met2 $met2 $owner 140]} {
                continue
            }
            set candidates {}
            for {set track [expr {(($px - $reach - 460) / 920) * 920 + 460}]} {$track <= $px + $reach} {incr track 920} {
                set offset [expr {abs($track - $px)}]
                if {$offset >= 900 && $offset <= $reach} {
                    lappend candidates [list $offset $track]
                }
            }
            foreach candidate [lsort -integer -index 0 $candidates] {
                set rx [lindex $candidate 1]
                if {$strict && [lsearch -exact $trunk_risers $rx] < 0
                    && [llength [lmap other $trunk_risers { expr {abs($other - $rx) < 1600 ? 1 : [continue]} }]]} {
                    continue
                }
                set met3 [list [expr {min($px, $rx) - 190}] [expr {$y3 - 165}] [expr {max($px, $rx) + 190}] [expr {$y3 + 165}]]
                if {[is_free met3 $met3 $owner 300] && [is_free met4 [riser_box $rx $y3 $y3] $owner 600]} {
                    return [list $px $py $y3 $rx]
                }
            }
        }
    }
    return {}
}

proc riser_box {rx y3 lane} {
    list [expr {$rx - 590}] [expr {min($y3, $lane) - 590}] [expr {$rx + 590}] [expr {max($y3, $lane) + 590}]
}

# Lanes by distance from y, within reach
proc near_lanes {y reach} {
    global trunk_lanes
    set ranked {}
    foreach lane $trunk_lanes {
        set distance [expr {abs($lane - $y)}]
        if {$distance <= $reach} {
            lappend ranked [list $distance $lane]
        }
    }
    lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }
}

proc run_box {left right lane} {
    list [expr {$left - 1600}] [expr {$lane - 1600}] [expr {$right + 1600}] [expr {$lane + 1600}]
}

# Longest met4 riser into a pin, in database units. While met4 is etched
# the riser hangs on the gate alone, so its side area is held to 70% of the
# 400 ratio of the gate area. The antenna check counted about twice the side
# area of this estimate on the first drawn trunk, so the length is halved.
# Outputs rise without limit.
proc input_reach {iterm} {
    global trunk_input_reach dbu
    if {[$iterm isOutputSignal]} {
        return 400000
    }
    set area 0.0
    set model [[$iterm getMTerm] getDefaultAntennaModel]
    if {$model ne "NULL"} {
        foreach entry [$model getGateArea] {
            set area [expr {max($area, [lindex $entry 0])}]
        }
    }
    set length [expr {0.7 * 400 * $area / (2 * 0.8) / 2}]
    expr {round(max($trunk_input_reach, min($length, 400.0)) * $dbu)}
}

# Link from a short run at x on a side lane to the main run, as {x run},
# searched on the met4 tracks near x
proc lane_link {owner x lane main left right} {
    for {set step 0} {$step < 60} {incr step} {
        foreach sign {1 -1} {
            set link [expr {(($x + $sign * $step * 920 - 460) / 920) * 920 + 460}]
            if {$link < $left || $link > $right || ($link != $x && abs($link - $x) < 1600)} {
                continue
            }
            set run [list [expr {min($x, $link)}] [expr {max($x, $link)}]]
            if {[is_free met4 [riser_box $link $lane $main] $owner:link 600]
                && [is_free met5 [run_box {*}$run $lane] $owner 3200]} {
                return [list $link $run]
            }
        }
    }
    return {}
}

# Each pin on the lane nearest it, and the runs of the net linked from the
# lowest lane up
proc plan_spread {owner access} {
    global dbu trunk_input_reach trunk_lanes
    # Lane of each pin, with the run of the net on that lane kept free
    set runs  [dict create]
    set plan  {}
    set links {}
    foreach way $access {
        lassign $way kind px py y3 rx driver reach
        set placed 0
        foreach lane [near_lanes $y3 $reach] {
            set left $rx
            set right $rx
            if {[dict exists $runs $lane]} {
                lassign [dict get $runs $lane] left right
                set left  [expr {min($left, $rx)}]
                set right [expr {max($right, $rx)}]
            }
            if {![is_free met5 [run_box $left $right $lane] $owner 3200]} {
                continue
            }
            if {$kind ne "port5" && ![is_free met4 [riser_box $rx $y3 $lane] $owner 600]} {
                continue
            }
            dict set runs $lane [list $left $right]
            if {$kind ne "port5"} {
                occupy met4 [riser_box $rx $y3 $lane] $owner
            }
            lappend plan [list $kind $px $py $y3 $rx $lane]
            set placed 1
            break
        }
        if {!$placed} {
            set ::trunk_fault "no lane for $kind at [expr {$rx / 1000.0}] [expr {$y3 / 1000.0}]"
            return {}
        }
    }

    # Links between the runs, from the lowest lane up
    set lanes [lsort -integer [dict keys $runs]]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set low  [lindex $lanes [expr {$index - 1}]]
        set high [lindex $lanes $index]
        lassign [dict get $runs $low] low_left low_right
        lassign [dict get $runs $high] high_left high_right
        set middle [expr {(max($low_left, $high_left) + min($low_right, $high_right)) / 2}]
        set found 0
        for {set step 0} {$step < 60 && !$found} {incr step} {
            foreach sign {1 -1} {
                set x [expr {(($middle + $sign * $step * 920 - 460) / 920) * 920 + 460}]
                set box [riser_box $x $low $high]
                if {![is_free met4 $box $owner:link 600]} {
                    continue
                }
                set near 0
                foreach link $links {
                    lassign $link other other_low other_high
                    if {$other != $x && abs($other - $x) < 1600 && $low in [list $other_low $other_high]} {
                        set near 1
                    }
                }
                if {$near} {
                    continue
                }
                set low_run  [list [expr {min($low_left, $x)}] [expr {max($low_right, $x)}]]
                set high_run [list [expr {min($high_left, $x)}] [expr {max($high_right, $x)}]]
                if {![is_free met5 [run_box {*}$low_run $low] $owner 3200] || ![is_free met5 [run_box {*}$high_run $high] $owner 3200]} {
                    continue
                }
                dict set runs $low $low_run
                dict set runs $high $high_run
                occupy met4 $box $owner:link
                lappend links [list $x $low $high]
                set found 1
                break
            }
        }
        if {!$found} {
            set ::trunk_fault "no link between lanes [expr {$low / 1000.0}] and [expr {$high / 1000.0}]"
            return {}
        }
    }
    list $runs $plan $links
}

# One main lane for the run of the net, and side lanes with links for pins
# that can't reach it
proc plan_main {owner access} {
    global dbu trunk_input_reach trunk_lanes
    # Main lane, nearest the pins in sum with the whole run free
    set xs [lmap way $access { lindex $way 4 }]
    set left  [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set ranked {}
    foreach lane $trunk_lanes {
        set cost 0
        foreach way $access {
            set cost [expr {$cost + abs($lane - [lindex $way 3])}]
        }
        lappend ranked [list $cost $lane]
    }
    set main ""
    foreach item [lsort -integer -index 0 $ranked] {
        if {[is_free met5 [run_box $left $right [lindex $item 1]] $owner 3200]} {
            set main [lindex $item 1]
            break
        }
    }
    if {$main eq ""} {
        set ::trunk_fault "no lane for the run"
        return {}
    }
    set runs [dict create $main [list $left $right]]

    # Lane of each pin: the main lane where the riser reaches it, else a lane
    # near the pin with its own short run and a link to the main lane
    set plan  {}
    set links {}
    foreach way $access {
        lassign $way kind px py y3 rx driver reach
        set lanes [near_lanes $y3 $reach]
        if {$main in $lanes} {
            set lanes [concat [list $main] [lsearch -all -inline -not $lanes $main]]
        }
        set placed 0
        foreach lane $lanes {
            if {$kind ne "port5" && ![is_free met4 [riser_box $rx $y3 $lane] $owner 600]} {
                continue
            }
            # A side lane that has a run of the net already is joined by
            # that run, since a second link would close a ring
            set side ""
            if {$lane != $main} {
                dict for {key run} $runs {
                    if {[llength $key] == 2 && [lindex $key 0] == $lane} {
                        set side $key
                    }
                }
            }
            set link {}
            if {$side ne ""} {
                lassign [dict get $runs $side] run_left run_right
                set run [list [expr {min($run_left, $rx)}] [expr {max($run_right, $rx)}]]
                if {![is_free met5 [run_box {*}$run $lane] $owner 3200]} {
                    continue
                }
                occupy met5 [run_box {*}$run $lane] $owner
                dict set runs $side $run
            } elseif {$lane != $main} {
                set link [lane_link $owner $rx $lane $main $left $right]
                if {![llength $link]} {
                    continue
                }
            }
            if {$kind ne "port5"} {
                occupy met4 [riser_box $rx $y3 $lane] $owner
            }
            if {[llength $link]} {
                lassign $link x run
                occupy met4 [riser_box $x $lane $main] $owner:link
                occupy met5 [run_box {*}$run $lane] $owner
                lappend links [list $x $lane $main]
                dict set runs [list $lane $x] $run
            }
            lappend plan [list $kind $px $py $y3 $rx $lane]
            set placed 1
            break
        }
        if {!$placed} {
            set ::trunk_fault "no lane for $kind at [expr {$rx / 1000.0}] [expr {$y3 / 1000.0}]"
            return {}
        }
    }
    list $runs $plan $links
}

# Draws one net, or returns 0 where it finds no room. A load input sees its
# met4 riser alone while met4 is etched, so risers into inputs stay short.
# Pins that can't reach the main lane rise to a lane near them, whose run is
# joined to the main run by a met4 link that touches met5 alone.
proc trunk_wire {net} {
    global block tech dbu occupancy
    set owner [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set ::trunk_fault macro
            return 0
        }
        lappend pins $iterm
    }

    # Ways into the pins, and ports as risers without a stack
    set access {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                # The riser of a wide met5 pin stands at its end towards the
                # core, so that the run leaves no notch over the pin
                set die [$block getDieArea]
                if {[$box getDX] > 3200} {
                    if {$x < ([$die xMin] + [$die xMax]) / 2} {
                        set x [expr {[$box xMax] - 1600}]
                    } else {
                        set x [expr {[$box xMin] + 1600}]
                    }
                }
                switch [[$box getTechLayer] getName] {
                    met5 { lappend access [list port5 $x $y $y $x 1 5000] }
                    met4 { lappend access [list port4 $x $y $y $x 1 400000] }
                    default {
                        set ::trunk_fault "port on [[$box getTechLayer] getName]"
                        return 0
                    }
                }
            }
        }
    }
    set ::trunk_risers [lmap way $access { lindex $way 4 }]
    set pin_layers [dict create]
    foreach iterm $pins {
        set way [pin_access $iterm $owner]
        if {![llength $way]} {
            set ::trunk_fault "no way into [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            return 0
        }
        lassign $way px py y3 rx pin_layer
        lappend ::trunk_risers $rx
        dict set pin_layers $px,$py $pin_layer
        set stack $owner/[llength $access]
        occupy met1 [list [expr {$px - 160}] [expr {$py - 145}] [expr {$px + 160}] [expr {$py + 145}]] $stack
        occupy met2 [list [expr {$px - 140}] [expr {min($py, $y3) - 185}] [expr {$px + 140}] [expr {max($py, $y3) + 185}]] $stack
        occupy met3 [list [expr {min($px, $rx) - 190}] [expr {$y3 - 165}] [expr {max($px, $rx) + 190}] [expr {$y3 + 165}]] $stack
        lappend access [list pin $px $py $y3 $rx [$iterm isOutputSignal] [input_reach $iterm]]
    }
    if {[llength $access] < 2} {
        set ::trunk_fault "one pin"
        return 0
    }

    set base $occupancy
    set plan [plan_main $owner $access]
    if {![llength $plan]} {
        set occupancy $base
        set plan [plan_spread $owner $access]
    }
    if {![llength $plan]} {
        return 0
    }
    lassign $plan runs plan links

    # Shapes
    set rule  [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        set ::trunk_fault "no trunk rule"
        return 0
    }
    set met4  [$tech findLayer met4]
    set met5  [$tech findLayer met5]
    set rule4 [$rule getLayerRule $met4]
    set rule5 [$rule getLayerRule $met5]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    set vias    [dict create]
    $encoder begin $wire
    dict for {key run} $runs {
        set lane [lindex $key 0]
        lassign $run left right
        set left  [expr {($left / 10) * 10}]
        set right [expr {max((($right + 9) / 10) * 10, $left + 10)}]
        $encoder newPath $met5 ROUTED $rule5
        $encoder addPoint $left $lane
        $encoder addPoint $right $lane
        occupy met5 [run_box $left $right $lane] $owner
    }

    # One via4 on each point, since two cuts on one spot are a short to the
    # router
    foreach link $links {
        lassign $link x low high
        $encoder newPath $met4 ROUTED $rule4
        $encoder addPoint $x $low
        $encoder addPoint $x $high
        foreach y [list $low $high] {
            if {![dict exists $vias $x,$y]} {
                $encoder newPath $met4 ROUTED $rule4
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia M4M5_PR]
                dict set vias $x,$y 1
            }
        }
    }
    foreach item $plan {
        lassign $item kind px py y3 rx lane
        if {$kind eq "port5"} {
            if {$y3 != $lane} {
                $encoder newPath $met5 ROUTED $rule5
                $encoder addPoint $rx $y3
                $encoder addPoint $rx $lane
            }
            continue
        }
        if {$kind eq "pin"} {
            if {[dict get $pin_layers $px,$py] eq "met1"} {
                $encoder newPath [$tech findLayer met1] ROUTED
                $encoder addPoint $px $py
            } else {
                $encoder newPath [$tech findLayer li1] ROUTED
                $encoder addPoint $px $py
                $encoder addTechVia [$tech findVia L1M1_PR]
            }
            $encoder addTechVia [$tech findVia M1M2_PR]
            $encoder addPoint $px $y3
            $encoder addTechVia [$tech findVia M2M3_PR]
            $encoder addPoint $rx $y3
            $encoder addTechVia [$tech findVia M3M4_PR]
        }

        # A riser next to a via4 of the net ends on that via, since two cuts
        # closer than 1.6 um break the cut spacing
        set top $rx
        dict for {point -} $vias {
            lassign [split $point ,] x y
            if {$y == $lane && abs($x - $rx) < 1600} {
                set top $x
                break
            }
        }
        if {$y3 != $lane || $top != $rx} {
            $encoder newPath $met4 ROUTED $rule4
            $encoder addPoint $rx $y3
            if {$y3 != $lane} {
                $encoder addPoint $rx $lane
            }
            if {$top != $rx} {
                $encoder addPoint $top $lane
                continue
            }
        }
        if {![dict exists $vias $rx,$lane]} {
            $encoder newPath $met4 ROUTED $rule4
            $encoder addPoint $rx $lane
            $encoder addTechVia [$tech findVia M4M5_PR]
            dict set vias $rx,$lane 1
        }
    }
    $encoder end
    return 1
}

# Shapes of nets that keep their wires, so that new trunk wires keep clear
proc occupy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers {
                    occupy $layer $box [$net getName]
                }
            }
        }
    }
}

proc draw_trunk_wires {nets {kept {}}} {
    global occupancy
    trunk_wire_setup
    occupy_wires $kept
    set drawn {}
    set left  {}
    # Port nets first, since their lane is the pin's
    set ordered [concat [lmap net $nets { expr {[llength [$net getBTerms]] ? $net : [continue]} }] \
                        [lmap net $nets { expr {[llength [$net getBTerms]] ? [continue] : $net} }]]
    foreach net $ordered {
        set saved $occupancy
        if {[trunk_wire $net]} {
            lappend drawn [$net getName]
        } else {
            set occupancy $saved
            lappend left [$net getName]
            puts "  [$net getName]: $::trunk_fault"
        }
    }
    puts "trunk wires drawn for [llength $drawn] of [llength $nets] nets"
    return $drawn
}

# Cells on drawn nets are held in place, so that the legalization of diodes
# and repairs never pulls a pin away from its stack
proc hold_trunk_cells {names} {
    set block [ord::get_db_block]
    foreach name $names {
        foreach iterm [[$block findNet $name] getITerms] {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

# Signal wires that come closer to the drawn trunk wires than the spacing
# of their layer are removed, so that the router draws them again around
# the trunk instead of moving the trunk
proc clear_trunk_wires {names} {
    global occupancy
    set block [ord::get_db_block]
    set occupancy [dict create]
    set trunk [dict create]
    foreach name $names {
        dict set trunk $name 1
    }
    occupy_wires [lmap name $names { $block findNet $name }]
    set spacing {met1 140 met2 140 met3 300 met4 600 met5 3200}
    set cleared 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
            continue
        }
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        set near  0
        $paths begin $wire
        while {!$near && [$paths getNextPath $path]} {
            while {!$near && [$paths getNextShape $item]} {
                set shape [odb::dbWirePathShape_shape_get $item]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {[dict exists $spacing $layer] && ![is_free $layer $box [$net getName] [dict get $spacing $layer]]} {
                        set near 1
                    }
                }
            }
        }
        if {$near} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "signal wires removed next to the redrawn trunk: $cleared"
}
