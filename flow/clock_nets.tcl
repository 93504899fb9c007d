# ============================================================================
# clock_nets.tcl
# Clock nets above the leaves and the signal nets
# ============================================================================

# A clock net above the leaves drives a buffer or inverter of the tree. Such
# nets go on met4 and met5 at twice the minimum width and spacing. Nets into
# flops, SRAM clock pins and clock gates (the leaves) keep the default rule.
proc tree_cell {inst} {
    set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc upper_clock_nets {} {
    global mixed_nets
    set block [ord::get_db_block]
    set upper {}
    set mixed_nets {}
    set queue [list [[$block findBTerm rx_clk] getNet] [[$block findBTerm reg_clk] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set cells 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$cells} {
            lappend upper [$net getName]
        }
        if {$cells && $sinks} {
            lappend mixed_nets [$net getName]
        }
    }
    return $upper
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
