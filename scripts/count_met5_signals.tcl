# ============================================================================
# count_met5_signals.tcl
# Signal wires and vias on met5
# ============================================================================

set scripts [file dirname [info script]]
source [file join $scripts common.tcl]
source [file join $scripts clock_tree.tcl]

set block [read_layout $::env(LAYOUT_DB)]

# ----------------------------------------------------------------------------
# Nets allowed on met5
# ----------------------------------------------------------------------------

set trunks [dict create]
foreach net [trunk_nets $block] {
    dict set trunks $net 1
}

# ----------------------------------------------------------------------------
# Signal shapes
# ----------------------------------------------------------------------------

set routed    0
set offenders {}
set wires     0
set vias      0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [net_shapes $net]
    if {[llength $shapes]} {
        incr routed
    }
    if {[dict exists $trunks $net]} {
        continue
    }
    set found 0
    foreach shape $shapes {
        lassign $shape kind layer
        if {$layer ne "met5"} {
            continue
        }
        if {$kind eq "via"} {
            incr vias
        } else {
            incr wires
        }
        set found 1
    }
    if {$found} {
        lappend offenders [plain [$net getName]]
    }
}
if {!$routed} {
    error "the layout has no routed signal nets"
}

result met5_signals [expr {![llength $offenders]}] \
    [format "%d signal nets on met5 (limit 0) with %d wire and %d via shapes, and %d clock trunk nets left out%s" \
        [llength $offenders] $wires $vias [dict size $trunks] \
        [expr {[llength $offenders] ? ": [join [lrange $offenders 0 4] {, }]" : ""}]]

finish
