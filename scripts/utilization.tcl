# ============================================================================
# utilization.tcl
# Utilization at the floorplan and core size
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set target    46.0
set tolerance 1.0

# ----------------------------------------------------------------------------
# Core of the floorplan
# ----------------------------------------------------------------------------

set block [read_layout $::env(FLOORPLAN_DEF)]
set core  [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    error "the floorplan has no core rows"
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
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%% (target %.0f%% within %.0f point): %d cells of %.3f mm2 and %d macros of %.3f mm2 in a core of %.1f x %.1f um (%.3f mm2)" \
        $utilization $target $tolerance $cells [expr {$cell_area / 1e6}] $macros [expr {$macro_area / 1e6}] \
        $core_width $core_height [expr {$core_area / 1e6}]]

finish
