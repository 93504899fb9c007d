# ============================================================================
# spare_map.tcl
# Reader of a metal-only change's spare map
# ============================================================================

# Rows of {cell cluster role term pins}, with pins as a pin and net list.
# An empty path gives no rows, as for a layout without a change.
proc read_spare_map {path} {
    set roles {repeater logic gate register held design revision}
    if {$path eq ""} {
        return {}
    }
    set rows {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line] || [string match "cell *" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$} $line -> cell cluster role term pins]} {
            error "unread spare map line: $line"
        }
        if {$role ni $roles} {
            error "spare map role $role of $cell is unknown"
        }
        set joins {}
        foreach field [regexp -all -inline {\S+} $pins] {
            if {![regexp {^(\w+)=(\S+)$} $field -> pin net]} {
                error "unread pin $field of $cell in the spare map"
            }
            lappend joins $pin $net
        }
        lappend rows [list $cell $cluster $role $term $joins]
    }
    close $file
    if {![llength $rows]} {
        error "spare map $path has no rows"
    }
    return $rows
}

# Cells of the given roles
proc spare_map_cells {rows roles} {
    set cells {}
    foreach row $rows {
        if {[lindex $row 2] in $roles} {
            lappend cells [lindex $row 0]
        }
    }
    return $cells
}

# Roles of a used spare, which is a design cell from the change on
set ::used_spare_roles {repeater logic gate register}
