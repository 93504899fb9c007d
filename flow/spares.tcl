# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------

# Name suffix and master of every cell of one cluster. The logic sizes are
# those that the design uses most.
set spare_cells {
    gate    sky130_fd_sc_hd__sdlclkp_4
    flop_0  sky130_fd_sc_hd__sdfrtp_1
    flop_1  sky130_fd_sc_hd__sdfrtp_1
    nand2_0 sky130_fd_sc_hd__nand2_1
    nand2_1 sky130_fd_sc_hd__nand2_1
    nor2_0  sky130_fd_sc_hd__nor2_1
    nor2_1  sky130_fd_sc_hd__nor2_1
    nor2_2  sky130_fd_sc_hd__nor2_1
    inv_0   sky130_fd_sc_hd__inv_1
    inv_1   sky130_fd_sc_hd__inv_1
    inv_2   sky130_fd_sc_hd__inv_4
    buf_0   sky130_fd_sc_hd__buf_2
    buf_1   sky130_fd_sc_hd__buf_4
    mux2_0  sky130_fd_sc_hd__mux2_1
    mux2_1  sky130_fd_sc_hd__mux2_1
    xor2_0  sky130_fd_sc_hd__xor2_1
    xor2_1  sky130_fd_sc_hd__xor2_1
    a21oi_0 sky130_fd_sc_hd__a21oi_1
    a21oi_1 sky130_fd_sc_hd__a21oi_1
    o21ai_0 sky130_fd_sc_hd__o21ai_1
    o21ai_1 sky130_fd_sc_hd__o21ai_1
    and2_0  sky130_fd_sc_hd__and2_1
    or2_0   sky130_fd_sc_hd__or2_1
    diode_0 sky130_fd_sc_hd__diode_2
    diode_1 sky130_fd_sc_hd__diode_2
    tie     sky130_fd_sc_hd__conb_1
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The grid is centred on the core, so that no row of clusters falls on the
# trunk row at mid-height. A point is skipped when the cluster would come
# within reach of a macro halo or the core edge.
set pitch       200.0
set reach       20.0
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set centre_x    [expr {($core_left + $core_right) / 2.0}]
set centre_y    [expr {($core_bottom + $core_top) / 2.0}]

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo - $reach}] \
            [expr {[$box yMin] / double($dbu) - $macro_halo - $reach}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + $reach}] \
            [expr {[$box yMax] / double($dbu) + $macro_halo + $reach}]]
    }
}

proc grid_points {low high centre} {
    global pitch reach
    set first [expr {$centre - $pitch / 2.0 - floor(($centre - $pitch / 2.0 - $low - $reach) / $pitch) * $pitch}]
    set points {}
    for {set value $first} {$value <= $high - $reach} {set value [expr {$value + $pitch}]} {
        lappend points $value
    }
    return $points
}

proc free_point {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 0
        }
    }
    return 1
}

set clusters {}
set columns [grid_points $core_left $core_right $centre_x]
set rows    [grid_points $core_bottom $core_top $centre_y]
foreach x $columns column [lsearch -all $columns *] {
    foreach y $rows row [lsearch -all $rows *] {
        if {[free_point $x $y]} {
            lappend clusters [list ${column}_${row} rx_clk $x $y]
        }
    }
}

# One cluster each beside the register file and the port registers, at the
# mean place of their cells
proc unit_centre {pattern} {
    global block dbu
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cell matches $pattern"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

lappend clusters [list regs_0 rx_clk  {*}[unit_centre u_csr_regs.*]]
lappend clusters [list port_0 reg_clk {*}[unit_centre u_csr_port.*]]

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

# The cells of a cluster start in four rows of about 25 um round its point,
# and legalization later takes them to the nearest free sites
set cluster_rows  4
set cluster_width 25.0

proc row_at {y} {
    global block dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y * $dbu && $y * $dbu < [$box yMax]} {
            return $row
        }
    }
    error "no row at y $y"
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

set spare_area 0.0
set spare_count 0
foreach cluster $clusters {
    lassign $cluster name clock x y
    set prefix spare_$name
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        error "clock net $clock not found"
    }
    set high  [new_net ${prefix}_hi]
    set low   [new_net ${prefix}_lo]
    set gated [new_net ${prefix}_gclk]

    set left   [expr {$x - $cluster_width / 2.0}]
    set offset 0.0
    set line   0
    foreach {suffix master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$offset + $width > $cluster_width} {
            set offset 0.0
            incr line
        }
        set row [row_at [expr {$y + ($line - $cluster_rows / 2) * $row_height + 0.1}]]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round(($left + $offset) / $site_width) * round($site_width * $dbu)}] \
            [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        set spare_area [expr {$spare_area + $width * [$master getHeight] / double($dbu)}]
        incr spare_count

        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            switch -glob -- $suffix,$pin {
                gate,CLK   { $iterm connect $clock_net }
                gate,GCLK  { $iterm connect $gated }
                flop_*,CLK { $iterm connect $gated }
                flop_*,RESET_B { $iterm connect $high }
                tie,HI     { $iterm connect $high }
                tie,LO     { $iterm connect $low }
                default {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
        }

        # Logic, diodes and ties are kept from repair and removal. The gate
        # and flops stay free, since the tree builder cannot connect a kept
        # flop.
        if {![string match gate $suffix] && ![string match flop_* $suffix]} {
            $inst setDoNotTouch 1
        }
    }
    $high setDoNotTouch 1
    $low  setDoNotTouch 1
    puts [format "%-16s %-7s %9.2f %9.2f" $prefix $clock $x $y]
}

# The metal revision ties stay as synthesized
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match *u_revision_ties.* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr revision_ties
    }
}
if {$revision_ties == 0} {
    error "no revision tie cell found"
}

global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $tap_master [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    [llength $clusters] $spare_count $spare_area [expr {100.0 * $spare_area / ($cell_area - $spare_area)}] \
    [expr {$cell_area - $spare_area}]]
puts "revision ties: $revision_ties cells kept"

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
