# ============================================================================
# place.tcl
# New cells in free sites, clock leaves and scan links
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. .. flow clock_nets.tcl]
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set added [read_names $::env(ADDED)]
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name 1
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Leaves are nets that drive register clock pins and reach the rx_clk port
# through buffers and inverters alone, so never behind a clock gate. Each
# has the latest arrival and the worst slew at its sinks at ss on the
# start's parasitics.
proc clock_source {net} {
    for {set step 0} {$step < 40} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(clkinv|clkbuf|inv|buf)_\d+$} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

read_spef -corner slow $::env(IN_SPEF_SLOW)

set leaves [dict create]
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {__(clkinv|clkbuf|inv|buf)_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]] ? $iterm : [continue]}
    }]
    if {[llength $sinks] == 0} {
        continue
    }
    if {[clock_source $net] ne "rx_clk"} {
        continue
    }
    set latest 0.0
    set slew 0.0
    foreach sink $sinks {
        set pin [sta::db_to_sta_pin $sink]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    dict set leaves [$net getName] [list [lmap sink $sinks { pin_centre $sink }] $latest $slew 0]
}
puts "rx_clk leaves: [dict size $leaves]"

# Distance from a point to the nearest of a list of points, and that point
proc nearest {places x y} {
    set best 1e18
    set best_place {}
    foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set best_place $place
        }
    }
    list $best $best_place
}

# ----------------------------------------------------------------------------
# Fill and decap cells out
# ----------------------------------------------------------------------------

# Every fill and decap cell is taken out for the change and recorded. Those
# that no new cell covers go back with their names and places at the end.
set fill [open $::env(OUT_DB).fill w]
set removed 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lassign [$inst getLocation] x y
        puts $fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr removed
    }
}
close $fill
puts "fill and decap cells out: $removed"

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, over
# nets of at most 24 pins, with the pins of other new cells counted six
# times. That keeps the comparator chain of the cone together rather than
# strung out between its far inputs.
set cone_weight 6

proc spread {places fixed rounds} {
    global added new_cells
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        foreach name $added {
            if {[dict exists $fixed $name]} {
                dict set next $name [dict get $fixed $name]
                continue
            }
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name eq $name || [[$other getMTerm] getName] eq "CLK"} {
                        continue
                    }
                    set weight 1
                    if {[dict exists $new_cells $other_name]} {
                        set place [dict get $places $other_name]
                        if {$place eq {}} {
                            continue
                        }
                        set weight $::cone_weight
                    } else {
                        set place [pin_centre $other]
                    }
                    lappend xs {*}[lrepeat $weight [lindex $place 0]]
                    lappend ys {*}[lrepeat $weight [lindex $place 1]]
                }
            }
            if {[llength $xs]} {
                dict set next $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            } else {
                dict set next $name [dict get $places $name]
            }
        }
        set places $next
    }
    return $places
}

set places [dict create]
foreach name $added {
    dict set places $name {}
}
set places [spread $places {} 12]

# ----------------------------------------------------------------------------
# Leaf for each new register
# ----------------------------------------------------------------------------

# Each new register takes, among the leaves with a sink within reach of its
# starting place, the one with the earliest latest sink, counting about 4 ps
# for each register that the leaf has already been given and 2 ps for each
# 10 um of distance. No leaf takes more than four. The register then starts
# at that sink, and the other new cells are spread again around it.
set leaf_reach   [expr {round(250.0 * [$block getDbUnitsPerMicron])}]
set leaf_step    0.004
set leaf_per_um  0.0002
set leaf_most    4
set slew_most    0.40

set registers [lmap name $added { expr {[is_register [$block findInst $name]] ? $name : [continue]} }]
set clock_of [dict create]
set fixed [dict create]
set report [open $::env(OUT_DB).clocks w]
puts $report [format "%-44s %-34s %8s %8s %8s %6s" register leaf latest slew distance given]
foreach name $registers {
    lassign [dict get $places $name] x y
    set best ""
    set best_score 1e9
    dict for {leaf state} $leaves {
        lassign $state sinks latest slew given
        lassign [nearest $sinks $x $y] distance place
        if {$distance > $leaf_reach || $given >= $leaf_most || $slew > $slew_most} {
            continue
        }
        set score [expr {$latest + $leaf_step * $given + $leaf_per_um * $distance / 1000.0}]
        if {$score < $best_score} {
            set best [list $leaf $place $distance]
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "no rx_clk leaf within reach of $name"
    }
    lassign $best leaf place distance
    lassign [dict get $leaves $leaf] sinks latest slew given
    dict set leaves $leaf [list $sinks $latest $slew [incr given]]
    dict set clock_of $name $leaf
    dict set fixed $name $place
    puts $report [format "%-44s %-34s %8.3f %8.3f %8.1f %6d" $name $leaf $latest $slew [expr {$distance / 1000.0}] $given]
}
close $report
set places [spread $places $fixed 12]

foreach name $added {
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
}
dict for {name leaf} $clock_of {
    [[$block findInst $name] findITerm CLK] connect [$block findNet $leaf]
}

# ----------------------------------------------------------------------------
# Sites under release wiring
# ----------------------------------------------------------------------------

# The release wires stay where they are, and a new cell under a met1 wire or
# via of another net would leave the router no way into its pins. Sites
# under such shapes are therefore blocked for placement until the fill goes
# back, over the whole core, since repair buffers follow the changed nets.
set dbu     [$block getDbUnitsPerMicron]
set spacing [expr {round(0.14 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
set core [$block getCoreArea]
set window_left   [$core xMin]
set window_right  [$core xMax]
set window_bottom [$core yMin]
set window_top    [$core yMax]

# Free stretches of each row in the window, between release cells
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $window_bottom && [$box yMin] < $window_top} {
        dict set rows [$box yMin] [list [$box yMax] {}]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $window_left || [$box xMin] > $window_right} {
        continue
    }
    set first [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} {
            lassign [dict get $rows $y] top spans
            lappend spans [list [$box xMin] [$box xMax]]
            dict set rows $y [list $top $spans]
        }
    }
}

# Blocked stretches by row, from met1 shapes and vias over free sites
set blocked_spans [dict create]
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne "met1" && ![regexp {^(L1M1|M1M2)_} $layer]} {
            continue
        }
        if {$x2 < $window_left || $x1 > $window_right || $y2 < $window_bottom || $y1 > $window_top} {
            continue
        }
        set row_y [expr {$y1 - ($y1 - $row_origin) % $row_height}]
        for {set y $row_y} {$y < $y2} {incr y $row_height} {
            if {[dict exists $rows $y]} {
                dict lappend blocked_spans $y [list [expr {max($x1 - $spacing, $window_left)}] \
                    [expr {min($x2 + $spacing, $window_right)}]]
            }
        }
        incr shapes
    }
}

proc merged {spans} {
    set result {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2
        if {[llength $result] && $x1 <= [lindex $result end 1]} {
            lset result end 1 [expr {max([lindex $result end 1], $x2)}]
        } else {
            lappend result [list $x1 $x2]
        }
    }
    return $result
}

# Blockages only where the sites are free, so that no release cell lies
# under one
set blocked 0
dict for {y spans} $blocked_spans {
    lassign [dict get $rows $y] top cells
    set cells [merged $cells]
    foreach span [merged $spans] {
        lassign $span x1 x2
        set left $x1
        foreach cell $cells {
            lassign $cell c1 c2
            if {$c2 <= $left || $c1 >= $x2} {
                continue
            }
            if {$c1 > $left} {
                odb::dbBlockage_create $block $left $y $c1 $top
                incr blocked
            }
            set left [expr {max($left, $c2)}]
        }
        if {$left < $x2} {
            odb::dbBlockage_create $block $left $y $x2 $top
            incr blocked
        }
    }
}
puts "placement blocked in $blocked stretches under $shapes met1 shapes of the release wiring"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

set locked [lock_release_cells $new_cells]
detailed_placement
unlock_release_cells $locked
check_placement -verbose

set moved 0
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [dict get $places $name] x0 y0
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "new cells placed, largest move from the starting place %.1f um" [expr {$moved / 1000.0}]]

# ----------------------------------------------------------------------------
# Nearest branches
# ----------------------------------------------------------------------------

# A new input on a buffered net takes the branch whose driver is nearest,
# which keeps the new wires short and the release buffers' loads small
set rewired 0
foreach name $added {
    set inst [$block findInst $name]
    lassign [pin_centre [lindex [$inst getITerms] 0]] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set best $net
        set best_distance 1e18
        foreach branch [buffer_tree [root_net $net]] {
            set driver [driver_of $branch]
            if {$driver eq "NULL"} {
                set bterm [lindex [$branch getBTerms] 0]
                lassign [$bterm getFirstPinLocation] - px py
            } else {
                lassign [pin_centre $driver] px py
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr rewired
        }
    }
}
puts "new inputs moved to a nearer branch: $rewired"

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

# Each new register goes into the rx_clk chain link nearest to it, after the
# member there, as long as the chains stay within 1% of the shortest
set chains [read_chains $::env(IN_CHAINS)]
set counts [dict create]
dict for {chain members} $chains {
    if {[lindex $members 0 1] eq "rx_clk"} {
        dict set counts $chain [llength $members]
    }
}

foreach name $registers {
    set inst [$block findInst $name]
    lassign [pin_centre [$inst findITerm CLK]] x y
    set shortest [tcl::mathfunc::min {*}[dict values $counts]]
    set best ""
    set best_distance 1e18
    dict for {chain members} $chains {
        if {![dict exists $counts $chain]} {
            continue
        }
        set count [expr {[dict get $counts $chain] + 1}]
        set low [expr {min($shortest, [tcl::mathfunc::min {*}[lmap {c n} $counts { expr {$c == $chain ? $count : $n} }]])}]
        if {$count > $low * 1.01} {
            continue
        }
        # the last member feeds the port, so a new register never follows it
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set member [$block findInst [db_name [lindex $members $index 0]]]
            lassign [pin_centre [$member findITerm CLK]] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
        }
    }
    lassign $best chain index
    set members [dict get $chains $chain]
    set before [$block findInst [db_name [lindex $members $index 0]]]
    set after  [$block findInst [db_name [lindex $members [expr {$index + 1}] 0]]]
    set link [[$after findITerm SCD] getNet]
    [$inst findITerm SCD] connect $link
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set chains $chain [linsert $members [expr {$index + 1}] [list [string map {\\ ""} $name] rx_clk]]
    dict incr counts $chain
    puts [format "%s into chain %d after %s, %.1f um" $name $chain [$before getName] [expr {$best_distance / 1000.0}]]
}
write_chains $chains $::env(OUT_DB).chains.tsv
puts "chain lengths: [dict values $counts]"

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# Sizes and buffers on the new cells and on the nets that they drive or that
# changed, with every release cell and unchanged net under dont_touch. Wires
# are estimated from placement, which the route stage then replaces.
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set changed [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
estimate_parasitics -placement
repair_design -slew_margin 25
# The new nets route round the held release wiring, and with an aim of
# 0.2 ns on these estimates the comparator paths came out 1.9 ns short on
# the extracted route, so setup is repaired to 1.0 ns here
repair_timing -setup -setup_margin 1.0
repair_timing -hold -hold_margin 0.1

set repairs {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend repairs [$inst getName]
        dict set new_cells [$inst getName] 1
    }
}
set gone [llength [lmap name $added { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]
puts "repair cells added: [llength $repairs], new cells rebuilt away: $gone"

set locked [lock_release_cells $new_cells]
detailed_placement
unlock_release_cells $locked
check_placement -verbose

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Repair may rebuild cones of the new logic, so the list is taken from the
# cells that are there now
set file [open $::env(OUT_DB).added w]
foreach name [concat $added $repairs] {
    if {[$block findInst $name] ne "NULL"} {
        puts $file $name
    }
}
close $file

global_connect
write_db $::env(OUT_DB).odb
