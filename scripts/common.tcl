# ============================================================================
# common.tcl
# Layout reading and result lines for the checks
# ============================================================================

set passed 0
set failed 0

proc result {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name  $text"
    } else {
        incr failed
        puts "FAIL  $name  $text"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# A DEF needs the LEF views first, a database holds its own
proc read_layout {path} {
    if {![file exists $path]} {
        error "layout $path not found"
    }
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
        read_def $path
    }
    return [ord::get_db_block]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
    string map {\\ ""} $name
}

# Shapes of a net, routed and special, as {kind layer dx dy}, with a via
# under its top layer
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list via [[$via getTopLayer] getName] [$shape getDX] [$shape getDY]]
                } else {
                    lappend shapes [list wire [[$shape getTechLayer] getName] [$shape getDX] [$shape getDY]]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list via [[$via getTopLayer] getName] [$box getDX] [$box getDY]]
            } else {
                lappend shapes [list wire [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
            }
        }
    }
    return $shapes
}
