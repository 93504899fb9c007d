# ============================================================================
# kit.tcl
# Kit files and the values read from them
# ============================================================================

namespace eval grade {
    variable liberty_cache
    variable lef_cache
    array set liberty_cache {}
    array set lef_cache {}
}

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

# A top level can name its own copies in grade_liberty and grade_tech_lef, or
# the kit folder in grade_pdk_root, before these scripts are sourced
proc grade::kit_root {} {
    if {[info exists ::grade_pdk_root]} {
        set root $::grade_pdk_root
    } elseif {[info exists ::env(PDK_ROOT)]} {
        set root $::env(PDK_ROOT)
    } else {
        error "grade: kit not found, set PDK_ROOT or grade_pdk_root to the folder that holds sky130A"
    }
    if {![file isdirectory [file join $root sky130A]]} {
        error "grade: $root holds no sky130A kit"
    }
    return $root
}

proc grade::kit_file {variable parts} {
    if {[info exists ::$variable]} {
        set path [set ::$variable]
    } else {
        set path [file join [kit_root] sky130A {*}$parts]
    }
    if {![file readable $path]} {
        error "grade: can't read $path"
    }
    return $path
}

proc grade::cell_liberty {corner} {
    set names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
    kit_file grade_liberty [list libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__[dict get $names $corner].lib]
}

proc grade::tech_lef {} {
    kit_file grade_tech_lef {libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef}
}

proc grade::read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Library default and pin limits in ns, as {default pins}
proc grade::liberty_transitions {path} {
    variable liberty_cache
    if {[info exists liberty_cache($path)]} {
        return $liberty_cache($path)
    }
    set text [read_text $path]

    # Library attributes stand ahead of the first cell
    set header $text
    if {[regexp -indices {\n\s*cell\s*\(} $text first]} {
        set header [string range $text 0 [lindex $first 0]]
    }
    if {![regexp {\ytime_unit\s*:\s*"?\s*([0-9.]+)\s*(ps|ns|us)"?} $header -> count unit]} {
        error "grade: no time_unit in the library header of $path"
    }
    set scale [expr {$count * [dict get {ps 0.001 ns 1.0 us 1000.0} $unit]}]
    if {![regexp {\ydefault_max_transition\s*:\s*([-+0-9.eE]+)\s*;} $header -> default]} {
        error "grade: no default_max_transition in the library header of $path"
    }

    # Pin limits
    set pins {}
    set body [string range $text [string length $header] end]
    foreach {match limit} [regexp -all -inline {\ymax_transition\s*:\s*([-+0-9.eE]+)\s*;} $body] {
        lappend pins [expr {$limit * $scale}]
    }
    set liberty_cache($path) [list [expr {$default * $scale}] $pins]
    return $liberty_cache($path)
}

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

# Routing layers from the bottom up as {name {width spacing}}, in microns.
# The spacing is the least one that the layer allows: a SPACING value or the
# first entry of its SPACINGTABLE.
proc grade::routing_layers {path} {
    variable lef_cache
    if {[info exists lef_cache($path)]} {
        return $lef_cache($path)
    }
    # Layer blocks
    set blocks {}
    set layer ""
    foreach line [split [read_text $path] \n] {
        regsub {#.*} $line "" line
        if {$layer eq ""} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
                set block ""
            }
            continue
        }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
            lappend blocks $layer $block
            set layer ""
            continue
        }
        append block " $line"
    }

    # Width and least spacing
    set layers {}
    foreach {name block} $blocks {
        set width   ""
        set spacing {}
        set routing 0
        foreach statement [split $block ";"] {
            set words [regexp -all -inline {\S+} $statement]
            switch -- [lindex $words 0] {
                TYPE {
                    set routing [expr {[lindex $words 1] eq "ROUTING"}]
                }
                WIDTH {
                    set width [lindex $words 1]
                }
                SPACING {
                    lappend spacing [lindex $words 1]
                }
                SPACINGTABLE {
                    set row [lsearch -exact $words WIDTH]
                    if {$row >= 0} {
                        lappend spacing [lindex $words [expr {$row + 2}]]
                    }
                }
            }
        }
        if {!$routing} {
            continue
        }
        if {![string is double -strict $width]} {
            error "grade: routing layer $name has no WIDTH in $path"
        }
        if {![llength $spacing]} {
            error "grade: routing layer $name has no SPACING or SPACINGTABLE in $path"
        }
        lappend layers $name [list $width [tcl::mathfunc::min {*}$spacing]]
    }
    if {![llength $layers]} {
        error "grade: no routing layer in $path"
    }
    set lef_cache($path) $layers
    return $layers
}
