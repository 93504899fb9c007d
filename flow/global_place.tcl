# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density $place_density

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
