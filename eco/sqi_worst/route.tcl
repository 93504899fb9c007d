# ============================================================================
# route.tcl
# Route of the new and changed nets only
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. .. flow clock_nets.tcl]
source [file join [file dirname [info script]] .. .. flow antennas.tcl]
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

set added [read_names $::env(ADDED)]
set new_cells [dict create]
foreach name $added {
    dict set new_cells $name 1
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Every net on a new cell has new pins, so its wire is taken up and the net
# routed whole
set changed [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] 1
        }
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "changed net $name is special"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "changed nets: [dict size $changed]"

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# Every other routed net is made special for the route with its shapes as
# special wires, which the router leaves alone, so that the trunk, met5, the
# grid and the release wiring stay as signed off
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    lappend held [$net getName]
}
set ::trunk_shapes [dict create]
hold_trunk_wires $held

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -guide_file $::env(OUT_DB).guide \
    -congestion_report_file $::env(REPORT_DIR)/sqi_worst_congestion.rpt

set locked [lock_release_cells $new_cells]
route_signals sqi_worst

# Diodes as the base flow cures antennas, legalized with the release cells
# locked
set antennas [diode_rounds sqi_worst]
unlock_release_cells $locked

release_trunk_wires

# ----------------------------------------------------------------------------
# Check with every wire ordinary
# ----------------------------------------------------------------------------

# The router holds special wires to a simpler spacing rule than ordinary
# ones, so the whole layout is checked again once the wires are ordinary.
# New and changed nets in a violation are routed anew with their release
# neighbours in it, which the router may move to make way, and every other
# net is held as before. A violation that stays is routed anew on both
# sides.
proc violation_nets {report} {
    set nets [dict create]
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            continue
        }
        if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            incr count
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $file
    list $count [dict keys $nets]
}

set repaired [dict create]
for {set round 1} {1} {incr round} {
    set report $::env(REPORT_DIR)/sqi_worst_check_$round.rpt
    drt::check_drc -output_file $report
    lassign [violation_nets $report] count nets
    puts "check $round: $count violations on [llength $nets] nets"
    if {$count == 0} {
        break
    }
    if {$round > 3} {
        error "$count violations left after three repairs"
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && ([dict exists $changed $name] || $round > 1)} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![dict exists $changed $name]} {
            dict set repaired $name 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]
            || [dict exists $repaired [$net getName]]} {
            continue
        }
        lappend held [$net getName]
    }
    hold_trunk_wires $held
    route_signals sqi_worst_repair
    release_trunk_wires
}
puts "release nets routed again beside the change: [dict size $repaired]"
set file [open $::env(OUT_DB).repaired w]
foreach name [dict keys $repaired] {
    puts $file $name
}
close $file

set antennas [check_antennas -report_file $::env(REPORT_DIR)/sqi_worst_antenna.rpt]
puts "antenna violations after the change: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations left"
}

# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------

set file [open $::env(OUT_DB).added w]
foreach name $added {
    puts $file $name
}
set diodes 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        puts $file [$inst getName]
        incr diodes
    }
}
close $file
puts "antenna diodes added: $diodes"

write_db  $::env(OUT_DB).odb
