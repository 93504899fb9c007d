# ============================================================================
# utilization.tcl
# Utilization with the spare cells and core size
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set target    46.0
set tolerance 1.0

# ----------------------------------------------------------------------------
# Core and spare cells of the spare stage
# ----------------------------------------------------------------------------

set block [read_layout $::env(SPARES_LAYOUT)]
set core  [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    error "the layout has no core rows"
}

# Every cell whose name starts with spare counts, named well or not
set spare_area  0.0
set spare_count 0
set misnamed    {}
set clusters    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} {
        continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_count
    if {[regexp {^spare_([0-9]+_[0-9]+|regs_0|port_0)_[a-z][a-z0-9]*(_[0-9]+)?$} $name -> cluster]} {
        dict incr clusters $cluster
    } else {
        lappend misnamed $name
    }
}
odb::dbChip_destroy [[ord::get_db] getChip]

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

set cell_area  0.0
set macro_area 0.0
set cells  0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {!$cells} {
    error "the netlist has no standard cells"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set core_area   [expr {$core_width * $core_height}]
set total_area  [expr {$cell_area + $spare_area}]
set utilization [expr {100.0 * ($total_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%% (target %.0f%% within %.0f point): %d cells of %.3f mm2, spares included, and %d macros of %.3f mm2 in a core of %.1f x %.1f um (%.3f mm2)" \
        $utilization $target $tolerance [expr {$cells + $spare_count}] [expr {$total_area / 1e6}] \
        $macros [expr {$macro_area / 1e6}] $core_width $core_height [expr {$core_area / 1e6}]]

if {!$spare_count} {
    result spare_cells 0 "the layout holds no spare cell"
} else {
    result spare_cells [expr {![llength $misnamed]}] \
        [format "%d clusters, %d cells of %.1f um2, %.2f%% of the standard-cell area, %d named out of spare_<column>_<row>_<cell> (limit 0)%s" \
            [dict size $clusters] $spare_count $spare_area [expr {100.0 * $spare_area / $total_area}] [llength $misnamed] \
            [expr {[llength $misnamed] ? ": [join [lrange $misnamed 0 4] {, }]" : ""}]]
}

finish
