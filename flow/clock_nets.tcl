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
