# ============================================================================
# clock_tree.tcl
# Clock nets sorted into trunk and leaf nets
# ============================================================================

set clock_ports     {rx_clk reg_clk}
set leaf_gate_limit 24

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {__s?dlclkp_} $name]} {
        return gate
    }
    if {[regexp {__(s?e?df|dl[xr])} $name]} {
        return register
    }
    if {[regexp {__((clk)?(buf|inv)|clkdlybuf|dlygate|dlymetal)} $name]} {
        return repeater
    }
    if {[regexp {__diode_} $name]} {
        return diode
    }
    return logic
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Loads of each net reached from the clock ports, as a dict of
# net -> {registers macros repeaters logic gates}, where gates lists the
# output nets of the clock gates that the net drives
proc clock_loads {block} {
    global clock_ports
    set loads   [dict create]
    set pending {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port not found in the layout"
        }
        lappend pending [$bterm getNet]
    }

    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $loads $net]} {
            continue
        }
        set registers 0
        set macros    0
        set repeaters 0
        set logic     0
        set gates     {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst  [$iterm getInst]
            set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            switch [cell_kind $inst] {
                macro {
                    incr macros
                }
                register {
                    if {$clock} { incr registers } else { incr logic }
                }
                gate {
                    if {$clock && [output_net $inst] ne "NULL"} {
                        lappend gates [output_net $inst]
                        lappend pending [output_net $inst]
                    } else {
                        incr logic
                    }
                }
                repeater {
                    incr repeaters
                    if {[output_net $inst] ne "NULL"} {
                        lappend pending [output_net $inst]
                    }
                }
                diode {
                }
                default {
                    incr logic
                }
            }
        }
        dict set loads $net [list $registers $macros $repeaters $logic $gates]
    }
    return $loads
}

# A leaf net drives only register and macro clock pins, and clock gates that
# themselves drive at most leaf_gate_limit such pins and nothing else
proc trunk_nets {block} {
    global leaf_gate_limit
    set loads [clock_loads $block]
    set trunks {}
    dict for {net load} $loads {
        lassign $load registers macros repeaters logic gates
        set leaf [expr {$repeaters == 0 && $logic == 0}]
        foreach gate_net $gates {
            lassign [dict get $loads $gate_net] gate_registers gate_macros gate_repeaters gate_logic gate_gates
            if {$gate_repeaters || $gate_logic || [llength $gate_gates] || $gate_registers + $gate_macros > $leaf_gate_limit} {
                set leaf 0
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}
