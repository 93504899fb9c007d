# ============================================================================
# finish.tcl
# Fillers, final database and DEF
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Decap cells first, then plain fill for the gaps they leave
set filler_cells {
    sky130_fd_sc_hd__decap_12
    sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# Fillers touch no signal wire, but the router's checker confirms it
drt::check_drc -output_file $::env(REPORT_DIR)/finish_drc.rpt
set antennas [check_antennas -report_file $::env(REPORT_DIR)/finish_antenna.rpt]
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

check_names
write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
