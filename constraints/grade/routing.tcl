# ============================================================================
# routing.tcl
# Grade layer use and clock trunk rule
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

namespace eval grade {
    variable signal_range {met1 met4}
    variable trunk_range  {met4 met5}
    variable trunk_factor 2
}

# ----------------------------------------------------------------------------
# Layer use
# ----------------------------------------------------------------------------

# Signals stay on met1 to met4. met5 carries only the supply straps and the
# clock trunks, so it must be the kit's top routing layer.
proc grade::layers {} {
    dict keys [routing_layers [tech_lef]]
}

proc grade::layer_span {first last} {
    set names [layers]
    set low  [lsearch -exact $names $first]
    set high [lsearch -exact $names $last]
    foreach name [list $first $last] index [list $low $high] {
        if {$index < 0} {
            error "grade: $name is not a routing layer of [tech_lef]"
        }
    }
    if {$low > $high} {
        error "grade: $first lies above $last in [tech_lef]"
    }
    lrange $names $low $high
}

proc grade::check_top {} {
    variable trunk_range
    set top [lindex $trunk_range 1]
    if {[lindex [layers] end] ne $top} {
        error "grade: the kit routes above $top ([lindex [layers] end] in [tech_lef]), which the grade leaves unassigned"
    }
}

proc grade::signal_layers {} {
    variable signal_range
    check_top
    layer_span {*}$signal_range
    join $signal_range -
}

proc grade::trunk_layers {} {
    variable trunk_range
    check_top
    layer_span {*}$trunk_range
    join $trunk_range -
}

# Clock nets below the trunk are routed as signals
proc grade::clock_layers {} {
    variable signal_range
    variable trunk_range
    check_top
    layer_span [lindex $signal_range 0] [lindex $trunk_range 1]
    return [lindex $signal_range 0]-[lindex $trunk_range 1]
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Values are in microns, or in database units where dbu is given
proc grade::scaled {microns dbu} {
    if {$dbu > 0} {
        return [expr {round($microns * $dbu)}]
    }
    format %.6g $microns
}

proc grade::kit_width {layer {dbu 0}} {
    layer_span $layer $layer
    scaled [lindex [dict get [routing_layers [tech_lef]] $layer] 0] $dbu
}

proc grade::kit_spacing {layer {dbu 0}} {
    layer_span $layer $layer
    scaled [lindex [dict get [routing_layers [tech_lef]] $layer] 1] $dbu
}

proc grade::trunk_layer {layer} {
    variable trunk_range
    if {$layer ni [layer_span {*}$trunk_range]} {
        error "grade: $layer is not a trunk layer ([join $trunk_range -])"
    }
}

proc grade::trunk_width {layer {dbu 0}} {
    variable trunk_factor
    trunk_layer $layer
    scaled [expr {$trunk_factor * [kit_width $layer]}] $dbu
}

proc grade::trunk_spacing {layer {dbu 0}} {
    variable trunk_factor
    trunk_layer $layer
    scaled [expr {$trunk_factor * [kit_spacing $layer]}] $dbu
}

# Pairs for create_ndr
proc grade::trunk_widths {} {
    variable trunk_range
    set pairs {}
    foreach layer [layer_span {*}$trunk_range] {
        lappend pairs $layer [trunk_width $layer]
    }
    return $pairs
}

proc grade::trunk_spacings {} {
    variable trunk_range
    set pairs {}
    foreach layer [layer_span {*}$trunk_range] {
        lappend pairs $layer [trunk_spacing $layer]
    }
    return $pairs
}

# Clearance from trunk wires by layer. Below the trunk layers the wires of a
# trunk net are drawn at the kit's width, so the kit spacing holds there.
proc grade::trunk_clearances {{dbu 0}} {
    variable signal_range
    variable trunk_range
    set trunk [layer_span {*}$trunk_range]
    set pairs {}
    foreach layer [layer_span [lindex $signal_range 0] [lindex $trunk_range 1]] {
        if {$layer in $trunk} {
            lappend pairs $layer [trunk_spacing $layer $dbu]
        } else {
            lappend pairs $layer [kit_spacing $layer $dbu]
        }
    }
    return $pairs
}
