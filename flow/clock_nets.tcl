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
# Trunk rule
# ----------------------------------------------------------------------------

# The grade set-up gives the rule as twice the kit's minimum width and
# spacing on met4 and met5. The drawing below takes its sizes from the rule
# in the database.
proc create_trunk_rule {} {
    create_ndr -name clock_trunk -width [grade::trunk_widths] -spacing [grade::trunk_spacings]
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The router keeps the trunk rule poorly near pins and takes horizontal runs
# on met4 with met3 dips under every met4 strap. The nets above the leaves are
# therefore drawn here before detailed routing: a met5 run at the rule width
# in a lane clear of the met5 straps, a met4 riser at the rule width to each
# pin, and a short met1-met3 stack into the pin.
set trunk_pin_layers  {met1 li1}
set trunk_met3_reach  4.6
set trunk_met2_step   0.6
set trunk_input_reach 12.0
set trunk_attempts    24
set trunk_passes      3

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
    global trunk_run_half trunk_run_space trunk_riser_half trunk_riser_space
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set occupancy [dict create]
    set occupied_cells [dict create]

    # Half width and spacing of the met5 runs, and of the met4 risers with
    # their via4 pads
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        error "the trunk rule clock_trunk is not in the design"
    }
    set rule4 [$rule getLayerRule [$tech findLayer met4]]
    set rule5 [$rule getLayerRule [$tech findLayer met5]]
    set pad 0
    foreach box [[$tech findVia M4M5_PR] getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met4"} {
            set pad [expr {max($pad, [$box getDX] / 2)}]
        }
    }
    set trunk_run_half    [expr {[$rule5 getWidth] / 2}]
    set trunk_run_space   [$rule5 getSpacing]
    set trunk_riser_half  [expr {max([$rule4 getWidth] / 2, $pad)}]
    set trunk_riser_space [$rule4 getSpacing]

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

    # Risers of one net stand on one track, the first choice, or 1.6 um apart,
    # the pitch of two via4 cuts. The second pass drops that where no other
    # way is free.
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
                    lappend candidates [list [expr {$track in $trunk_risers ? $offset : $offset + $reach}] $track]
                }
            }
            foreach candidate [lsort -integer -index 0 $candidates] {
                set rx [lindex $candidate 1]
                if {[list $px $py $y3 $rx] in $::trunk_excluded
                    || ($::trunk_track ne "" && $rx != $::trunk_track)} {
                    continue
                }
                if {$strict && [lsearch -exact $trunk_risers $rx] < 0
                    && [llength [lmap other $trunk_risers { expr {abs($other - $rx) < 1600 ? 1 : [continue]} }]]} {
                    continue
                }
                set met3 [list [expr {min($px, $rx) - 190}] [expr {$y3 - 165}] [expr {max($px, $rx) + 190}] [expr {$y3 + 165}]]
                if {[is_free met3 $met3 $owner 300] && [is_free met4 [riser_box $rx $y3 $y3] $owner $::trunk_riser_space]} {
                    return [list $px $py $y3 $rx]
                }
            }
        }
    }
    return {}
}

proc riser_box {rx y3 lane} {
    global trunk_riser_half
    list [expr {$rx - $trunk_riser_half}] [expr {min($y3, $lane) - $trunk_riser_half}] \
         [expr {$rx + $trunk_riser_half}] [expr {max($y3, $lane) + $trunk_riser_half}]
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
    global trunk_run_half
    list [expr {$left - $trunk_run_half}] [expr {$lane - $trunk_run_half}] \
         [expr {$right + $trunk_run_half}] [expr {$lane + $trunk_run_half}]
}

# Longest met4 riser into a pin, in database units. While met4 is etched
# the riser hangs on the gate alone, so its side area is held to 70% of the
# 400 ratio of the gate area. The antenna check counted about twice the side
# area of this estimate on the first drawn trunk, so the length is halved.
# Outputs rise without limit. A net that still breaks the rule is drawn again
# with its input risers cut by trunk_reach_scale.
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
    expr {round(max($trunk_input_reach, min($length, 400.0)) * $::trunk_reach_scale * $dbu)}
}

# Link from a short run at x on a side lane to the main run, as {x run},
# searched on the met4 tracks near x. A link on the riser's own track would
# join the riser on met4 and hang its whole length on the gate while met4 is
# etched, so it keeps a via4 pitch away.
proc lane_link {owner x lane main left right} {
    for {set step 0} {$step < 60} {incr step} {
        foreach sign {1 -1} {
            set link [expr {(($x + $sign * $step * 920 - 460) / 920) * 920 + 460}]
            if {$link < $left || $link > $right || abs($link - $x) < 1600} {
                continue
            }
            set run [list [expr {min($x, $link)}] [expr {max($x, $link)}]]
            if {[is_free met4 [riser_box $link $lane $main] $owner:link $::trunk_riser_space]
                && [is_free met5 [run_box {*}$run $lane] $owner $::trunk_run_space]} {
                return [list $link $run]
            }
        }
    }
    return {}
}

# Each pin on the lane nearest it, and the runs of the net linked in a chain
# from the lowest lane up or in a tree
proc plan_spread {shape owner access} {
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
            if {![is_free met5 [run_box $left $right $lane] $owner $::trunk_run_space]
                || ![runs_apart [dict replace $runs $lane [list $left $right]]]} {
                continue
            }
            if {$kind ne "port5" && ![is_free met4 [riser_box $rx $y3 $lane] $owner $::trunk_riser_space]} {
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
            if {$kind eq "pin"} {
                set ::trunk_blocked [list $px $py $y3 $rx]
            }
            return {}
        }
    }

    if {$shape eq "tree"} {
        set linked [link_tree $owner $runs]
    } else {
        set linked [link_chain $owner $runs]
    }
    if {![llength $linked]} {
        return {}
    }
    lassign $linked runs links
    list $runs $plan $links
}

# Links between the runs, from the lowest lane up
proc link_chain {owner runs} {
    set links {}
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
                if {![is_free met4 $box $owner:link $::trunk_riser_space]} {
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
                if {![is_free met5 [run_box {*}$low_run $low] $owner $::trunk_run_space]
                    || ![is_free met5 [run_box {*}$high_run $high] $owner $::trunk_run_space]
                    || ![runs_apart [dict replace $runs $low $low_run $high $high_run]]} {
                    continue
                }
                dict set runs $low $low_run
                dict set runs $high $high_run
                occupy met4 $box $owner:link[incr ::trunk_link_count]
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
    list $runs $links
}

# Links that join each run to the nearest run already joined, nearest by
# link length plus twice the extension of the met5 runs
proc link_tree {owner runs} {
    set links  {}
    set lanes  [dict keys $runs]
    set joined [lrange $lanes 0 0]
    set rest   [lrange $lanes 1 end]
    while {[llength $rest]} {
        set pairs {}
        foreach a $joined {
            lassign [dict get $runs $a] a_left a_right
            foreach b $rest {
                lassign [dict get $runs $b] b_left b_right
                set gap [expr {max(0, max($a_left, $b_left) - min($a_right, $b_right))}]
                lappend pairs [list [expr {abs($a - $b) + 2 * $gap}] $a $b]
            }
        }
        set found 0
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair - a b
            set link [place_link $owner $runs $a $b]
            if {[llength $link]} {
                lassign $link x a_run b_run
                dict set runs $a $a_run
                dict set runs $b $b_run
                lappend links [list $x [expr {min($a, $b)}] [expr {max($a, $b)}]]
                lappend joined $b
                set rest [lsearch -all -inline -not -exact $rest $b]
                set found 1
                break
            }
        }
        if {!$found} {
            set ::trunk_fault "no link to lane [expr {[lindex $rest 0] / 1000.0}]"
            return {}
        }
    }
    list $runs $links
}

# Link between the runs on lanes a and b, on the free met4 track nearest
# the middle of their overlap or gap, as {x a_run b_run}. Every link is
# entered under a name of its own, so that the links of one net keep the
# rule spacing from each other as well as from its risers.
proc place_link {owner runs a b} {
    lassign [dict get $runs $a] a_left a_right
    lassign [dict get $runs $b] b_left b_right
    set middle [expr {(max($a_left, $b_left) + min($a_right, $b_right)) / 2}]
    for {set step 0} {$step < 60} {incr step} {
        foreach sign {1 -1} {
            set x [expr {(($middle + $sign * $step * 920 - 460) / 920) * 920 + 460}]
            set box [riser_box $x $a $b]
            if {![is_free met4 $box $owner:link $::trunk_riser_space]} {
                continue
            }
            set a_run [list [expr {min($a_left, $x)}] [expr {max($a_right, $x)}]]
            set b_run [list [expr {min($b_left, $x)}] [expr {max($b_right, $x)}]]
            if {![is_free met5 [run_box {*}$a_run $a] $owner $::trunk_run_space]
                || ![is_free met5 [run_box {*}$b_run $b] $owner $::trunk_run_space]
                || ![runs_apart [dict replace $runs $a $a_run $b $b_run]]} {
                continue
            }
            occupy met4 $box $owner:link[incr ::trunk_link_count]
            return [list $x $a_run $b_run]
        }
    }
    return {}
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
        if {[is_free met5 [run_box $left $right [lindex $item 1]] $owner $::trunk_run_space]} {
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
            if {$kind ne "port5" && ![is_free met4 [riser_box $rx $y3 $lane] $owner $::trunk_riser_space]} {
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
                if {![is_free met5 [run_box {*}$run $lane] $owner $::trunk_run_space]} {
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
                occupy met4 [riser_box $x $lane $main] $owner:link[incr ::trunk_link_count]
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

# Ways into the pins after the ports, with their stacks entered, as
# {access pin_layers}, or {} where a pin has no way
proc pin_ways {owner pins access} {
    set ::trunk_risers [lmap way $access { lindex $way 4 }]
    set pin_layers [dict create]
    foreach iterm $pins {
        set way [pin_access $iterm $owner]
        if {![llength $way]} {
            set ::trunk_fault "no way into [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            return {}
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
    list $access $pin_layers
}

# met4 tracks within the met3 reach of every pin, nearest the middle first
proc shared_tracks {pins} {
    global trunk_met3_reach dbu
    set xs {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set reach  [expr {round($trunk_met3_reach * $dbu)}]
    set low    [expr {[tcl::mathfunc::max {*}$xs] - $reach}]
    set high   [expr {[tcl::mathfunc::min {*}$xs] + $reach}]
    set middle [expr {($low + $high) / 2}]
    set tracks {}
    for {set track [expr {(($low - 460) / 920 + 1) * 920 + 460}]} {$track <= $high} {incr track 920} {
        lappend tracks [list [expr {abs($track - $middle)}] $track]
    }
    lmap item [lsort -integer -index 0 $tracks] { lindex $item 1 }
}

proc draw_direct {net access pin_layers track levels} {
    global tech
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach way $access {
        lassign $way kind px py y3
        pin_stack $encoder $px $py $y3 $track [dict get $pin_layers $px,$py]
    }
    set met4 [$tech findLayer met4]
    $encoder newPath $met4 ROUTED [[$net getNonDefaultRule] getLayerRule $met4]
    foreach y $levels {
        $encoder addPoint $track $y
    }
    $encoder end
}

# Runs of one net on near lanes keep the rule spacing from each other, or
# overlap, as runs on one lane do
proc runs_apart {runs} {
    set boxes {}
    dict for {key run} $runs {
        lappend boxes [run_box {*}$run [lindex $key 0]]
    }
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            set gap [box_gap [lindex $boxes $i] [lindex $boxes $j]]
            if {$gap > 0 && $gap < $::trunk_run_space} {
                return 0
            }
            lassign [lindex $boxes $i] - iy1 - iy2
            lassign [lindex $boxes $j] - jy1 - jy2
            if {$gap == 0 && $iy1 != $jy1 && min($iy2, $jy2) > max($iy1, $jy1)} {
                return 0
            }
        }
    }
    return 1
}

# Wire length of a plan in um of met4, with met5 counted twice for its width
proc plan_length {plan} {
    global dbu
    lassign $plan runs items links
    set length 0
    dict for {key run} $runs {
        lassign $run left right
        incr length [expr {2 * ($right - $left)}]
    }
    foreach link $links {
        lassign $link x low high
        incr length [expr {abs($high - $low)}]
    }
    foreach item $items {
        lassign $item kind px py y3 rx lane
        incr length [expr {abs($lane - $y3)}]
    }
    expr {$length / double($dbu)}
}

# Via stack from a pin up to met4, with met2 to the met3 level and met3 to
# the riser
proc pin_stack {encoder px py y3 rx pin_layer} {
    global tech
    if {$pin_layer eq "met1"} {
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
                if {[$box getDX] > 2 * $::trunk_run_half} {
                    if {$x < ([$die xMin] + [$die xMax]) / 2} {
                        set x [expr {[$box xMax] - $::trunk_run_half}]
                    } else {
                        set x [expr {[$box xMin] + $::trunk_run_half}]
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
    set ports $access
    set base  $occupancy

    # Pins that reach one track are joined by a met4 riser alone, without a
    # run, which leaves the lanes to the larger nets
    if {![llength $ports]} {
        foreach track [shared_tracks $pins] {
            set occupancy $base
            set ::trunk_track $track
            set ways [pin_ways $owner $pins {}]
            set ::trunk_track ""
            if {![llength $ways]} {
                continue
            }
            lassign $ways access pin_layers
            set levels [lsort -integer -unique [lmap way $access { lindex $way 3 }]]
            set box [riser_box $track [lindex $levels 0] [lindex $levels end]]
            if {[llength $levels] < 2 || ![is_free met4 $box $owner $::trunk_riser_space]} {
                continue
            }
            occupy met4 $box $owner
            draw_direct $net $access $pin_layers $track $levels
            return 1
        }
        set occupancy $base
    }

    set ways [pin_ways $owner $pins $ports]
    if {![llength $ways]} {
        return 0
    }
    lassign $ways access pin_layers
    if {[llength $access] < 2} {
        set ::trunk_fault "one pin"
        return 0
    }

    # The main lane with links to it suits pins in a row, lanes linked one
    # to the next suit pins in a column, and a tree of links suits pins in
    # clusters, so the shortest of the three is taken
    set base $occupancy
    set plans {}
    foreach planner {plan_main {plan_spread chain} {plan_spread tree}} {
        set occupancy $base
        set plan [{*}$planner $owner $access]
        if {[llength $plan] && [runs_apart [lindex $plan 0]]} {
            lappend plans [list [plan_length $plan] $plan $occupancy]
        }
    }
    if {![llength $plans]} {
        return 0
    }
    lassign [lindex [lsort -real -index 0 $plans] 0] - plan occupancy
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
    set spans [dict create]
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
            pin_stack $encoder $px $py $y3 $rx [dict get $pin_layers $px,$py]
        }
        dict lappend spans $rx [list [expr {min($y3, $lane)}] [expr {max($y3, $lane)}] $y3 $lane]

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
        if {$top != $rx} {
            $encoder newPath $met4 ROUTED $rule4
            $encoder addPoint $rx $lane
            $encoder addPoint $top $lane
        } elseif {![dict exists $vias $rx,$lane]} {
            $encoder newPath $met4 ROUTED $rule4
            $encoder addPoint $rx $lane
            $encoder addTechVia [$tech findVia M4M5_PR]
            dict set vias $rx,$lane 1
        }
    }

    # Risers that meet on one track are one path through all their ends, so
    # that no riser joins another in the middle of a segment, which
    # extraction takes for an open
    dict for {rx items} $spans {
        set groups {}
        foreach item [lsort -integer -index 0 $items] {
            lassign $item low high
            if {[llength $groups] && $low <= [lindex $groups end 1]} {
                lassign [lindex $groups end] group_low group_high points
                lset groups end [list $group_low [expr {max($group_high, $high)}] [concat $points [lrange $item 2 3]]]
            } else {
                lappend groups [list $low $high [lrange $item 2 3]]
            }
        }
        foreach group $groups {
            set points [lsort -integer -unique [lindex $group 2]]
            if {[llength $points] < 2} {
                continue
            }
            $encoder newPath $met4 ROUTED $rule4
            foreach y $points {
                $encoder addPoint $rx $y
            }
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

# Half perimeter of the pins of a net
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc net_width {net} {
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    if {![llength $xs]} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}
}

# A net is drawn again where a way into a pin leaves that pin no lane, with
# that way barred, and where its wire breaks the antenna rule, with shorter
# risers into its inputs. Diodes are kept off drawn nets, so their wires
# must pass the antenna check alone.
proc draw_trunk_wires {nets {kept {}}} {
    global occupancy occupied_cells trunk_attempts trunk_passes
    trunk_wire_setup
    occupy_wires $kept
    set start [list $occupancy $occupied_cells]
    set ::trunk_link_count 0

    # Port nets first, since their lane is the pin's, then the feed and the
    # spine, which span the core and need lanes in the band at mid-height,
    # from the widest, then the rest from the smallest, whose pins often
    # share one riser and leave the lanes free
    set ports {}
    set wide  {}
    set sized {}
    set wide_span [expr {1000 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach net $nets {
        if {[llength [$net getBTerms]]} {
            lappend ports $net
        } elseif {[net_width $net] > $wide_span} {
            lappend wide [list [net_width $net] $net]
        } else {
            lappend sized [list [net_span $net] $net]
        }
    }
    set others [concat [lmap item [lsort -integer -decreasing -index 0 $wide] { lindex $item 1 }] \
                       [lmap item [lsort -integer -index 0 $sized] { lindex $item 1 }]]

    # Nets left without a wire go first in the next pass
    set first {}
    set redrawn 0
    for {set pass 1} {$pass <= $trunk_passes} {incr pass} {
        lassign $start occupancy occupied_cells
        set drawn {}
        set left  {}
        set ordered [concat $ports $first [lmap net $others { expr {$net in $first ? [continue] : $net} }]]
        foreach net $ordered {
            set saved [list $occupancy $occupied_cells]
            set ::trunk_excluded {}
            set ::trunk_track ""
            set ::trunk_reach_scale 1.0
            set done 0
            for {set attempt 0} {$attempt < $trunk_attempts && !$done} {incr attempt} {
                set ::trunk_blocked {}
                if {[trunk_wire $net]} {
                    if {![check_antennas -net [$net getName]]} {
                        set done 1
                        continue
                    }
                    set ::trunk_fault "antenna rule broken with risers cut to $::trunk_reach_scale"
                    set ::trunk_reach_scale [expr {$::trunk_reach_scale / 2.0}]
                } elseif {[llength $::trunk_blocked]} {
                    lappend ::trunk_excluded $::trunk_blocked
                } else {
                    break
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lassign $saved occupancy occupied_cells
                incr redrawn
            }
            if {$done} {
                lappend drawn [$net getName]
                dict set ::trunk_shapes [$net getName] [wire_shapes [$net getWire]]
            } else {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lassign $saved occupancy occupied_cells
                lappend left $net
                puts "  [$net getName]: $::trunk_fault"
            }
        }
        puts "trunk wires drawn for [llength $drawn] of [llength $nets] nets in pass $pass, after $redrawn second tries"
        if {![llength $left]} {
            return $drawn
        }
        set first [concat $left [lmap net $first { expr {$net in $left ? [continue] : $net} }]]
    }
    error "[llength $left] clock nets above the leaves could not be drawn: [lmap net [lrange $left 0 9] { $net getName }]"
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

# ----------------------------------------------------------------------------
# Held trunk wires
# ----------------------------------------------------------------------------

# Shapes of a wire as {layer x1 y1 x2 y2}, with the via name for a via
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                if {[$shape getTechVia] eq "NULL"} {
                    error "wire of [[$wire getNet] getName] holds a via that is not the kit's"
                }
                set layer [[$shape getTechVia] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Shapes of trunk wires as they were drawn, or as they came in for a later
# stage, which the wires must still have when the route has run
set trunk_shapes [dict create]

proc record_trunk_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            dict set ::trunk_shapes $name [wire_shapes $wire]
        }
    }
}

# The router moves sound wires that are in its way, under dont_touch or
# FIXED too, and routes anew every net with wire above its top layer. Drawn
# nets are therefore made special for the route, with their shapes as
# special wires, which the router leaves alone. Their own wires are set
# aside meanwhile and put back afterwards.
proc hold_trunk_wires {names} {
    global held_wires
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set held_wires [dict create]
    foreach name $names {
        set net    [$block findNet $name]
        set wire   [$net getWire]
        set shapes [wire_shapes $wire]
        set swire  [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set via [$tech findVia $layer]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] NONE
            } else {
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        $wire detach
        $net setSpecial
        dict set held_wires $name [list $wire $shapes]
    }
    puts "trunk wires held for [dict size $held_wires] nets"
}

# The held wires go back to their nets as ordinary routing, and each must
# have every shape that it was drawn or came in with
proc release_trunk_wires {} {
    global held_wires trunk_shapes
    set block [ord::get_db_block]
    set changed {}
    dict for {name held} $held_wires {
        lassign $held wire shapes
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
        if {[dict exists $trunk_shapes $name]} {
            set shapes [dict get $trunk_shapes $name]
        }
        if {[wire_shapes $wire] ne $shapes} {
            lappend changed $name
        }
    }
    if {[llength $changed]} {
        error "[llength $changed] held trunk wires changed: [lrange $changed 0 9]"
    }
    puts "trunk wires released for [dict size $held_wires] nets"
    set held_wires [dict create]
}

# Signal wires that come closer to the new trunk wires than the spacing of
# their layer are removed, so that the router draws them again around the
# trunk. Trunk nets that keep their wires were drawn clear of the new ones
# and are left alone.
proc clear_trunk_wires {names {kept {}}} {
    global occupancy
    set block [ord::get_db_block]
    set occupancy [dict create]
    set trunk [dict create]
    foreach name [concat $names $kept] {
        dict set trunk $name 1
    }
    occupy_wires [lmap name $names { $block findNet $name }]
    set spacing [list met1 140 met2 140 met3 300 met4 $::trunk_riser_space met5 $::trunk_run_space]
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
