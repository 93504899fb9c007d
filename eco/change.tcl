# ============================================================================
# change.tcl
# Metal-only change on spare cells, routed on met1-met3
# ============================================================================

source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow clock_nets.tcl]
source [file join [file dirname [info script]] .. flow antennas.tcl]
source [file join [file dirname [info script]] .. scripts spare_map.tcl]
source $::env(ECO_NETS)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set change $::env(CHANGE)

# The change keeps met4, met5 and the vias that reach them as the layout
# that it starts from has them, so its nets are routed on met1 to met3
set held_layers   {met4 met5 M3M4_PR M4M5_PR via3 via4}
set signal_layers met1-met3

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] 1
}

# Spare logic, ties and their nets are kept from the optimizer. The change
# lifts that where it edits and puts it back afterwards, but not on the
# spares that it uses, which become design cells.
set kept [dict create]

proc unkeep {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set ::kept $object 1
    }
}

# Moves one pin onto a net, creating the net where it is new
proc join_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    unkeep [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        unkeep $old
        touch $old
        $iterm disconnect
    }
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    unkeep $net
    $iterm connect $net
    touch $net
}

# Spare map of the change, one row per cell with its pins. A name in angle
# brackets is a net or design cell that find_nets.py found in the layout.
proc map_name {name} {
    if {[regexp {^<(\w+)>$} $name -> term]} {
        if {![info exists ::eco_net($term)]} {
            error "spare map names <$term>, which the layout search did not find"
        }
        return $::eco_net($term)
    }
    return $name
}

set spare_map {}
foreach row [read_spare_map $::env(SPARE_MAP)] {
    lassign $row cell cluster role term joins
    set mapped {}
    foreach {pin net} $joins {
        lappend mapped $pin [map_name $net]
    }
    lappend spare_map [list [map_name $cell] $cluster $role $term $mapped]
}

# Metal revision bit moved from one output of its tie to the other, whose
# own net goes
proc move_tie {cell pin net_name} {
    set tie [find_inst $cell]
    set net [find_net $net_name]
    unkeep $tie
    unkeep $net
    set other [expr {$pin eq "HI" ? "LO" : "HI"}]
    if {[[$tie findITerm $other] getNet] ne $net} {
        error "$net_name is not on $other of $cell"
    }
    [$tie findITerm $other] disconnect
    set own [[$tie findITerm $pin] getNet]
    if {$own ne "NULL"} {
        if {[llength [$own getITerms]] > 1} {
            error "$pin of $cell drives more than its own net"
        }
        unkeep $own
        [$tie findITerm $pin] disconnect
        dict unset ::kept $own
        odb::dbNet_destroy $own
    }
    [$tie findITerm $pin] connect $net
    touch $net
}

set used {}
foreach row $spare_map {
    lassign $row cell cluster role term joins
    if {$role eq "revision"} {
        if {[llength $joins] != 2} {
            error "revision tie $cell needs exactly one pin in the spare map"
        }
        move_tie $cell {*}$joins
        continue
    }
    if {$role ne "design" && ![string match spare_* $cell]} {
        error "$cell is not a spare"
    }
    foreach {pin net} $joins {
        join_pin $cell $pin $net
    }
    if {$role in $::used_spare_roles} {
        lappend used $cell
    }
    puts [format "%-9s %-24s %s" $role $cell $term]
}

# A used spare is a design cell from now on and leaves the optimizer's
# keep list, under its own name
foreach cell $used {
    dict unset kept [find_inst $cell]
}
foreach object [dict keys $kept] {
    $object setDoNotTouch 1
}

# Nets left without pins go
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "net $name has no pins left and goes"
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

proc held_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    lmap shape [wire_shapes $wire] {
        expr {[lindex $shape 0] in $::held_layers ? $shape : [continue]}
    }
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "touched net $name is special"
    }
    if {[llength [held_shapes $net]]} {
        error "touched net $name has wire on met4 or above"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "touched nets: [dict size $touched]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every other routed net is special for the route, with its shapes as
# special wires, which the router leaves alone
proc hold_others {skip} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        lappend held [$net getName]
    }
    hold_trunk_wires $held
}

# The global router wants every pin under its top layer, the macro pins on
# met4 too, so the range of the touched nets is set net by net
proc route_range {names} {
    set nets [lmap name $names { sta::db_to_sta_net [[ord::get_db_block] findNet $name] }]
    set_net_routing -layers $::signal_layers $nets
}

set ::trunk_shapes [dict create]
hold_others $touched

set_routing_layers -signal met1-met4 -clock met1-met4
route_range [dict keys $touched]
global_route -guide_file $::env(OUT_DB).guide \
    -congestion_report_file $::env(REPORT_DIR)/${change}_congestion.rpt
route_signals $change
release_trunk_wires

# ----------------------------------------------------------------------------
# Check with every wire ordinary
# ----------------------------------------------------------------------------

# The router holds special wires to a simpler spacing rule than ordinary
# ones, so the layout is checked again with every wire ordinary. A touched
# net in a violation is routed again, with its neighbours when they lie under
# met4, and every other net held as before.
proc violation_nets {report} {
    set nets [dict create]
    set spots {}
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            incr count
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> x1 y1 x2 y2 layer]} {
            lappend spots [list $layer $x1 $y1 $x2 $y2]
        }
    }
    close $file
    list $count [dict keys $nets] $spots
}

# The router keeps to the spacing of a held special wire by a simpler rule
# than of an ordinary one. Where a touched net came too close to a held one,
# the spot is blocked on its layer for the next route.
proc block_spots {spots} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set margin 0.5
    set blockages {}
    foreach spot $spots {
        lassign $spot layer x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
            [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
    }
    return $blockages
}

set rerouted [dict create]
for {set round 1} {1} {incr round} {
    set report $::env(REPORT_DIR)/${change}_check_$round.rpt
    drt::check_drc -output_file $report
    lassign [violation_nets $report] count nets spots
    puts "check $round: $count violations on [llength $nets] nets"
    if {$count == 0} {
        break
    }
    if {$round > 3} {
        error "$count violations left after three repairs"
    }
    set again [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "violation on unknown net $name"
        }
        if {[dict exists $touched $name]} {
            dict set again $name 1
        } elseif {![$net isSpecial] && [llength [held_shapes $net]] == 0} {
            dict set again $name 1
            dict set rerouted $name 1
        }
    }
    if {[dict size $again] == 0} {
        error "violations only between nets on met4 or above"
    }
    foreach name [dict keys $again] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    hold_others $again
    set blockages [block_spots $spots]
    set_routing_layers -signal met1-met4 -clock met1-met4
    route_range [dict keys $again]
    global_route -guide_file $::env(OUT_DB).guide
    route_signals ${change}_repair_$round
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    release_trunk_wires
}

# ----------------------------------------------------------------------------
# Antennas and the held layers
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(REPORT_DIR)/${change}_antenna.rpt]
puts "antenna violations after the change: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations left"
}

foreach name [concat [dict keys $touched] [dict keys $rerouted]] {
    if {[llength [held_shapes [$block findNet $name]]]} {
        error "net $name was routed on met4 or above"
    }
}

set file [open $::env(OUT_DB).nets w]
foreach name [lsort [concat [dict keys $touched] [dict keys $rerouted]]] {
    puts $file $name
}
close $file

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
