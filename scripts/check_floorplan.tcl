# ============================================================================
# check_floorplan.tcl
# Floorplan and scan checks of the placed design
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name  $detail"
    } else {
        incr failed
        puts "FAIL  $name  $detail"
    }
}

proc plain {name} {
    string map {\\ ""} $name
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $core_utilization}]
result utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% of the core at the floorplan, target %.0f%% within 1 point" $utilization $target]

set aspect [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
    [format "core %.1f x %.1f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

odb::dbChip_destroy [[ord::get_db] getChip]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set east_start  [expr {[$core xMin] + [$core dx] / 3.0}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 6}] "[llength $macros] SRAMs"

set columns {}
foreach inst $macros {
    set name [plain [$inst getName]]
    set box  [$inst getBBox]
    set problems {}

    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] < $east_start} {
        lappend problems "in the west third"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    set south [string match *low* $name]
    set orient [$inst getOrient]
    if {($south && $orient ne "R0") || (!$south && $orient ne "MX")} {
        lappend problems "orientation $orient"
    }
    if {$south && [microns [expr {[$box yMin] - [$core yMin]}]] < $edge_channel - 0.01} {
        lappend problems "south channel [microns [expr {[$box yMin] - [$core yMin]}]] um"
    }
    if {!$south && [microns [expr {[$core yMax] - [$box yMax]}]] < $edge_channel - 0.01} {
        lappend problems "north channel [microns [expr {[$core yMax] - [$box yMax]}]] um"
    }
    foreach pin {dout1[0] clk1} {
        set pin_box [[$inst findITerm $pin] getBBox]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        set centre  [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($pin_y - $core_middle) >= abs($centre - $core_middle)} {
            lappend problems "$pin faces the core edge"
        }
    }
    lappend columns [list [$box xMin] [$box xMax]]
    result "macro $name" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "$orient at ([microns [$box xMin]], [microns [$box yMin]])"}]
}

set columns [lsort -unique -integer -index 0 $columns]
set narrowest 1e9
for {set column 1} {$column < [llength $columns]} {incr column} {
    set gap [microns [expr {[lindex $columns $column 0] - [lindex $columns $column-1 1]}]]
    set narrowest [expr {min($narrowest, $gap)}]
}
result macro_columns [expr {[llength $columns] == 3 && $narrowest >= $column_channel - 0.01}] \
    "[llength $columns] columns, narrowest channel $narrowest um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge inside
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {[$box yMax] == [$die yMax]} { set edge north }
            return [list $edge [[$box getTechLayer] getName] $x $y]
        }
    }
    return {unplaced none 0 0}
}

# pattern edge layer
set pin_rules {
    rx_clk      west  met5
    reg_clk     south met4
    rx_rst_n    west  met3
    eq_*        west  met3
    tx_*        west  met3
    dec_*       east  met3
    sqi_*       east  met3
    csr_*       south met2
    reg_rst_n   south met2
    scan_*      south met2
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected {}
    foreach {pattern edge layer} $pin_rules {
        if {[string match $pattern $name]} {
            set expected [list $edge $layer]
            break
        }
    }
    lassign [pin_place $bterm] edge layer x y
    if {$expected ne [list $edge $layer]} {
        lappend wrong "$name on $edge $layer"
    }
    incr checked
}
result pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$checked pins on their edges and layers"}]

# Bits run south to north on the side edges and west to east on the south edge
set disordered {}
foreach {bus width} {eq_sample 100 tx_symbol 20 dec_symbol 20 sqi_mse 16 csr_addr 8 csr_wdata 16 csr_rdata 16 scan_in 16 scan_out 16} {
    set previous {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign [pin_place [$block findBTerm "$bus\[$bit\]"]] edge layer x y
        set along [expr {$edge eq "south" ? $x : $y}]
        if {$previous ne "" && $along <= $previous} {
            lappend disordered "$bus\[$bit\]"
        }
        set previous $along
    }
}
result pin_order [expr {![llength $disordered]}] \
    [expr {[llength $disordered] ? [join [lrange $disordered 0 4] ", "] : "every bus in bit order"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set met5_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                lappend met5_signals [$net getName]
            }
        }
    }
}
result routing_layers [expr {$signal_layers eq "met1-met4" && ![llength $met5_signals]}] \
    "signals on $signal_layers, [llength [lsort -unique $met5_signals]] signal nets with met5 shapes"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__s[e]?df} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]
}

# The scan inputs and flops that a net reaches, through repeaters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# The port that a clock pin comes from, through repeaters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return unknown
}

# The spare flops stay out of the chains, since their gates hold the clock
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            lappend flops $inst
        }
    }
}

set lengths  [dict create]
set stitched [dict create]
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain breaks after [llength $loads] loads at $length flops"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends at $target"
            }
            break
        }
        if {[dict exists $stitched $target]} {
            lappend problems "chain $chain meets a flop twice"
            break
        }
        dict set stitched $target $chain
        lappend clocks [clock_source [[$target findITerm CLK] getNet]]
        set last [plain [$target getName]]
        incr length
        set net [[$target findITerm Q] getNet]
    }
    if {[string match $sync_first_stage $last]} {
        lappend problems "chain $chain ends on the synchronizer stage $last"
    }
    set clocks [lsort -unique $clocks]
    set expected [expr {$chain == $reg_chain ? "reg_clk" : "rx_clk"}]
    if {$clocks ne $expected} {
        lappend problems "chain $chain holds flops of $clocks"
    }
    dict set lengths $chain $length
}

set missing [expr {[llength $flops] - [dict size $stitched]}]
if {$missing} {
    lappend problems "$missing scan flops on no chain"
}
set rx_lengths [lmap {chain length} $lengths { expr {$chain == $reg_chain ? [continue] : $length} }]
set longest  [tcl::mathfunc::max {*}$rx_lengths]
set shortest [tcl::mathfunc::min {*}$rx_lengths]
if {$longest - $shortest > max(1, 0.01 * $longest)} {
    lappend problems "rx_clk chains from $shortest to $longest flops"
}
result scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$scan_chains chains, [llength $flops] flops, rx_clk chains $shortest to $longest, reg_clk chain [dict get $lengths $reg_chain], $spare_flops spare flops apart"}]

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
