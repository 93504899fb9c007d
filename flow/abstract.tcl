# ============================================================================
# abstract.tcl
# Abstract LEF and netlists of the final layout
# ============================================================================

set top        $::env(TOP)
set dir        $::env(VIEW_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $dir $report_dir

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef_file $dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set file [open $lef_file]
set text [read $file]
close $file
regsub {^#[^\n]*\n} $text "# [file tail $lef_file], written by flow/abstract.tcl from the final layout, do not edit\n" text
set file [open $lef_file w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Obstruction cover
# ----------------------------------------------------------------------------

# Rectangles of the written abstract by layer, in database units, from its
# obstructions and pin ports alike
set cover [dict create]
set section ""
foreach line [split $text \n] {
    if {[regexp {^\s*(OBS|PORT)\s*$} $line -> section]} {
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend cover $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
}

proc covered {layer x1 y1 x2 y2} {
    global cover
    if {![dict exists $cover $layer]} {
        return 0
    }
    foreach rect [dict get $cover $layer] {
        lassign $rect left bottom right top
        if {$x1 >= $left && $y1 >= $bottom && $x2 <= $right && $y2 <= $top} {
            return 1
        }
    }
    return 0
}

set checked   [dict create]
set uncovered [dict create]
proc check_box {layer x1 y1 x2 y2 owner} {
    global checked uncovered
    dict incr checked $layer
    if {![covered $layer $x1 $y1 $x2 $y2]} {
        dict lappend uncovered $layer "$owner ($x1 $y1 $x2 $y2)"
    }
}

# A via is checked on the metal above and below its cut
proc check_via {via x1 y1 x2 y2 owner} {
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        check_box [$layer getName] $x1 $y1 $x2 $y2 $owner
    }
}

# Power straps, rings and rails, the met5 trunk lane with them
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                check_via $via {*}$corners [$net getName]
            } else {
                check_box [[$box getTechLayer] getName] {*}$corners [$net getName]
            }
        }
    }
}

# Routed signal and clock wires
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape   [odb::dbWirePathShape_shape_get $path_shape]
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                check_via $via {*}$corners [$net getName]
            } else {
                check_box [[$shape getTechLayer] getName] {*}$corners [$net getName]
            }
        }
    }
}

# Each macro is taken as filling its outline on every layer of its own
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    set layers {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach layer [lsort -unique $layers] {
        check_box $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] [$inst getName]
    }
}

set file [open $report_dir/abstract_cover.txt w]
puts $file [format "%-6s  %10s  %9s" layer shapes uncovered]
set missing 0
foreach layer [lsort [dict keys $checked]] {
    set count 0
    if {[dict exists $uncovered $layer]} {
        set count [llength [dict get $uncovered $layer]]
    }
    incr missing $count
    puts $file [format "%-6s  %10d  %9d" $layer [dict get $checked $layer] $count]
}
dict for {layer shapes} $uncovered {
    foreach shape [lrange $shapes 0 19] {
        puts $file "uncovered $layer $shape"
    }
}
close $file
puts "abstract cover: [tcl::mathop::+ {*}[dict values $checked]] shapes on [dict size $checked] layers, $missing outside the abstract"
if {$missing} {
    error "$missing shapes of the layout lie outside the obstructions and pins of $lef_file"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fill and decaps carry no signal and stay out of the plain netlist.
# The netlist with supply pins keeps every instance for the top's LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $dir/$top.v
write_verilog -include_pwr_gnd $dir/${top}_power.v
