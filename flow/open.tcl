# ============================================================================
# open.tcl
# Opens a stage database with libraries and constraints
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met4 met5}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
