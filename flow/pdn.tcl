# ============================================================================
# pdn.tcl
# Power grid with a gap for the clock trunk
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset

# The met5 straps stop short of the middle band on both sides, so that the
# rx_clk trunk has met5 to itself there
set gap_bottom  [expr {($core_bottom + $core_top - $trunk_gap) / 2.0}]
set south_count [expr {int(($gap_bottom - $core_bottom - $met5_offset - $met5_width) / $met5_pitch) + 1}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset $met5_offset -number_of_straps $south_count
set north_offset [expr {$core_top - $core_bottom - $met5_offset - ($south_count - 1) * $met5_pitch}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset $north_offset -number_of_straps $south_count

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Each macro's met4 ring is joined to the met5 straps that cross it
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
