# ============================================================================
# floorplan.tcl
# Core, macro columns, pins and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {![info exists core_width]} {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
    set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
set die_width  [expr {$core_width  + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ----------------------------------------------------------------------------
# Detector macro columns
# ----------------------------------------------------------------------------

# Three columns fill the east two thirds, each with its low macro in the south
# row (R0) and its high macro in the north row (MX), so that both read ports
# face the middle band
set east_start  [expr {$core_margin_x + $core_width / 3.0}]
set east_width  [expr {$core_width * 2.0 / 3.0}]
set side_margin [expr {($east_width - 3 * $column_width - 2 * $column_channel) / 2.0}]

set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set south_y [expr {$core_margin_y + ceil($edge_channel / $row_height) * $row_height}]
set north_y [expr {$core_margin_y + floor(($core_height - $edge_channel - $sram_height) / $row_height) * $row_height}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_detector\[(\d)\]} $name -> column]} {
        error "SRAM $name belongs to no detector"
    }
    set x [expr {$east_start + $side_margin + $column * ($column_width + $column_channel)}]
    set x [expr {$core_margin_x + round(($x - $core_margin_x) / $site_width) * $site_width}]
    if {[string match *low* $name]} {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    } elseif {[string match *high* $name]} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    } else {
        error "SRAM $name is neither the low nor the high macro"
    }
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 6} {
    error "found $placed detector SRAMs, expected 6"
}

# Macros inside the core and clear of each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [[$inst getBBox] getBox]
    if {![$core contains $box]} {
        error "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [[[$other getBBox] getBox] overlaps $box]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bus bits run from south to north on the side edges and from west to east on
# the south edge, centred on the given point
proc place_edge_pins {names edge layer centre pitch} {
    global die_width die_height
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $first] }
            east  { set location [list $die_width $first] }
            south { set location [list $first 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set middle_y [expr {$die_height / 2.0}]

# Front end, west edge
set west_pins [concat rx_rst_n eq_valid [bus eq_sample 100] [bus tx_symbol 20]]
place_edge_pins $west_pins west $west_layer $middle_y $pin_pitch
place_pin -pin_name rx_clk -layer $rx_clk_layer -location [list 0 $middle_y] \
    -pin_size [list [expr {2 * $rx_clk_width}] $rx_clk_width] -force_to_die_boundary

# PCS, east edge
set east_pins [concat dec_valid [bus dec_symbol 20] [bus sqi_mse 16]]
place_edge_pins $east_pins east $east_layer $middle_y $pin_pitch

# Register port and test controls, south edge of the west third
set port_x [expr {$core_margin_x + $core_width / 6.0}]
set port_pins [concat reg_rst_n csr_req csr_write [bus csr_addr 8] [bus csr_wdata 16] \
                      csr_ack [bus csr_rdata 16] scan_en scan_mode scan_in\[$reg_chain\] scan_out\[$reg_chain\]]
place_edge_pins $port_pins south $south_layer $port_x $pin_pitch
set reg_clk_x [expr {$port_x - ([llength $port_pins] + 1) * $pin_pitch / 2.0}]
place_pin -pin_name reg_clk -layer $reg_clk_layer -location [list $reg_clk_x 0] \
    -pin_size [list $reg_clk_width [expr {4 * $reg_clk_width}]] -force_to_die_boundary

# The rx_clk chains follow the west to east order of their strips
set strip_start [expr {$port_x + ([llength $port_pins] + 2) * $pin_pitch / 2.0}]
set strip_width [expr {($core_margin_x + $core_width - $strip_start) / ($scan_chains - 1)}]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    set strip_x [expr {$strip_start + ($chain - 0.5) * $strip_width}]
    place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] south $south_layer $strip_x $pin_pitch
}

# ----------------------------------------------------------------------------
# Taps and routing layers
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
