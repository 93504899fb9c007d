# ============================================================================
# place.tcl
# Port buffers, electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

buffer_ports
repair_design

# conb_1 abutting some cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
