# ============================================================================
# sram_pins.tcl
# Inverter pairs at the SRAM address pins
# ============================================================================

# The macro's 0.04 ns limit on addr0, addr1 and wmask0 is on its 10-90%
# scale, about 0.03 ns in the kit's 20-80% tables. At ss only a clkinv_16
# just outside the halo, with at most about 4 fF of wire, meets it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin_driver   sky130_fd_sc_hd__clkinv_16
set lead_buffer  sky130_fd_sc_hd__buf_12
set pin_buses    {^(addr0|addr1|wmask0)\[}
set pin_reach    [expr {round(20.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                       [$row getOrient] [[$row getSite] getWidth]]
}

# Taps and other fixed cells by row
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spans {row_bottom left right} {
    global taken
    set spans [list [list $left $right]]
    if {![dict exists $taken $row_bottom]} {
        return $spans
    }
    foreach used [dict get $taken $row_bottom] {
        lassign $used used_left used_right
        set remaining {}
        foreach span $spans {
            lassign $span a b
            if {$used_right <= $a || $used_left >= $b} {
                lappend remaining $span
                continue
            }
            if {$used_left > $a} {
                lappend remaining [list $a $used_left]
            }
            if {$used_right < $b} {
                lappend remaining [list $used_right $b]
            }
        }
        set spans $remaining
    }
    return $spans
}

# Legal spot for a cell of the given width nearest to a target box, as
# {distance x y orient}, the distance being the gap between the two boxes
proc nearest_spot {target width} {
    global rows pin_reach dbu
    lassign $target target_left target_bottom target_right target_top
    set centre [expr {($target_left + $target_right) / 2}]
    set best {}
    foreach row $rows {
        lassign $row row_left row_bottom row_right row_top orient site
        if {$row_top < $target_bottom - $pin_reach || $row_bottom > $target_top + $pin_reach} {
            continue
        }
        set left  [expr {max($row_left, $target_left - $pin_reach - $width)}]
        set right [expr {min($row_right, $target_right + $pin_reach + $width)}]
        if {$right - $left < $width} {
            continue
        }
        foreach span [free_spans $row_bottom $left $right] {
            lassign $span a b
            set low  [expr {$row_left + int(ceil(double($a - $row_left) / $site)) * $site}]
            set high [expr {$row_left + int(floor(double($b - $width - $row_left) / $site)) * $site}]
            if {$low > $high} {
                continue
            }
            set x [expr {$row_left + round(double($centre - $width / 2 - $row_left) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set dx [expr {max(0, $target_left - ($x + $width), $x - $target_right)}]
            set dy [expr {max(0, $target_bottom - $row_top, $row_bottom - $target_top)}]
            set distance [expr {$dx + $dy}]
            set offset [expr {abs($x + $width / 2 - $centre)}]
            if {$best eq "" || $distance < [lindex $best 0] ||
                ($distance == [lindex $best 0] && $offset < [lindex $best 4])} {
                set best [list $distance $x $row_bottom $orient $offset]
            }
        }
    }
    if {$best eq ""} {
        error [format "no free row space within %.1f um of (%.2f, %.2f)" [expr {double($pin_reach) / $dbu}] \
            [expr {double($target_left) / $dbu}] [expr {double($target_bottom) / $dbu}]]
    }
    return $best
}

# Fixed in place, so that legalization moves other cells out of its way
proc place_near {inst target} {
    global taken
    set width [[$inst getMaster] getWidth]
    set box [$target getBBox]
    lassign [nearest_spot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $width] distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return $distance
}

# ----------------------------------------------------------------------------
# Driver chains
# ----------------------------------------------------------------------------

# A tie cell has no input. The pins on it never switch and keep it.
proc tied_off {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# The pin's net feeds a lead buffer, then the outer and inner inverters, and
# the inner one drives the pin alone. The lead is there because timing repair
# downsizes whatever drives the outer inverter on these paths, which have
# nanoseconds of slack. An inv_1 gave 0.54 ns into its 38 fF, and the pin
# then reached 0.050 ns.
proc insert_chain {pin index} {
    global block pin_driver lead_buffer
    set db     [ord::get_db]
    set lead   [odb::dbInst_create $block [$db findMaster $lead_buffer] sram_pin_lead_$index]
    set feed   [odb::dbInst_create $block [$db findMaster $pin_driver] sram_pin_feed_$index]
    set drive  [odb::dbInst_create $block [$db findMaster $pin_driver] sram_pin_drive_$index]
    set first  [odb::dbNet_create $block sram_pin_lead_${index}_net]
    set middle [odb::dbNet_create $block sram_pin_feed_${index}_net]
    set output [odb::dbNet_create $block sram_pin_drive_${index}_net]

    set input [$pin getNet]
    $pin disconnect
    $pin connect $output
    [$lead findITerm A] connect $input
    [$lead findITerm X] connect $first
    [$feed findITerm A] connect $first
    [$feed findITerm Y] connect $middle
    [$drive findITerm A] connect $middle
    [$drive findITerm Y] connect $output
    return [list $lead $feed $drive $first $middle $output]
}

set chains {}
set tied   0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![regexp $pin_buses [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        if {[tied_off [$pin getNet]]} {
            incr tied
            continue
        }
        lappend chains [list $pin {*}[insert_chain $pin [llength $chains]]]
    }
}

# Every inner inverter first, so that no outer cell takes the row space
# next to another pin
set farthest 0
foreach chain $chains {
    lassign $chain pin lead feed drive
    set farthest [expr {max($farthest, [place_near $drive $pin])}]
}
foreach chain $chains {
    lassign $chain pin lead feed drive
    place_near $feed $drive
}
foreach chain $chains {
    lassign $chain pin lead feed drive
    place_near $lead $feed
}

# The chains stay as placed through every later repair
set held_cells {}
set held_nets  {}
foreach chain $chains {
    lappend held_cells {*}[lmap cell [lrange $chain 1 3] { $cell getName }]
    lappend held_nets  {*}[lmap net [lrange $chain 4 6] { $net getName }]
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

puts [format "SRAM pins: %d driven by inverter pairs, %d tied off, farthest driver %.2f um from its pin" \
    [llength $chains] $tied [expr {$farthest / double($dbu)}]]
