# ============================================================================
# settings.tcl
# Layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set site_name        unithd
set site_width       0.46
set row_height       2.72
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set sram_master      sky130_sram_1kbyte_1rw1r_32x256_8
set dont_use_cells   {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
                      sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline fixed at RTL freeze from the frozen netlist's 712,167 um2 of cells
# and 1,144,275 um2 of macros at 46% and 2:1. Without these two lines the
# core is sized from the synthesized area at core_utilization.
set core_utilization 0.46
set core_aspect      2.0
set core_width       2842.34
set core_height      1419.84
set core_margin_x    10.12
set core_margin_y    10.88

set column_width     480.0
set column_channel   60.0
set edge_channel     70.0
set macro_halo       4.0
set tap_distance     14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_layer       met3
set east_layer       met3
set south_layer      met2
set pin_pitch        8.0
set rx_clk_layer     met5
set rx_clk_width     3.2
set reg_clk_layer    met4
set reg_clk_width    0.6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. constraints grade routing.tcl]
set signal_layers    [grade::signal_layers]
set clock_layers     [grade::clock_layers]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.48
set met4_width       1.6
set met4_pitch       27.14
set met4_offset      13.57
set met5_width       1.6
set met5_pitch       27.2
set met5_offset      13.6
set trunk_gap        60.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      16
set reg_chain        0
set sync_first_stage *sync*.meta*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.55
