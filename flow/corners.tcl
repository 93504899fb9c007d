# ============================================================================
# corners.tcl
# Opens a stage database at the slow and fast corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(IN_DB)

# The SDC sets its late cell derate once for the session, so the fast corner
# also gets the slow corner's 1.155. Fast hold is read slightly pessimistic.
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met4 met5}
set_dont_use $dont_use_cells
