# ============================================================================
# common.tcl
# Shared procedures of the SQI_WORST change
# ============================================================================

# Names as the database holds them, with bus brackets escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

proc is_fill {inst} {
    regexp {__(fill|decap)_\d+$} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {__s?df[a-z]+_\d+$} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Centre of the cell that holds a pin, which is near enough at this scale
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# First net above a chain of buffers
proc root_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The net and every net below it through buffers
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend tree $output
                }
            }
        }
    }
    return $tree
}

# ----------------------------------------------------------------------------
# Placement locks
# ----------------------------------------------------------------------------

# Release cells are locked around each legalization, so that only new cells
# move, and get their own status back after it
proc lock_release_cells {new_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new_cells [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            lappend locked $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc unlock_release_cells {locked} {
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# chain -> list of {instance clock} in shift order
proc read_chains {path} {
    set chains [dict create]
    set file [open $path]
    gets $file header
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position clock instance
        dict lappend chains $chain [list $instance $clock]
    }
    close $file
    return $chains
}

proc write_chains {chains path} {
    set file [open $path w]
    puts $file "chain\tposition\tclock\tinstance"
    dict for {chain members} $chains {
        set position 0
        foreach member $members {
            lassign $member instance clock
            puts $file "$chain\t$position\t$clock\t$instance"
            incr position
        }
    }
    close $file
}
