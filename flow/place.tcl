# ============================================================================
# place.tcl
# Port buffers, electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

buffer_ports

source [file join [file dirname [info script]] sram_pins.tcl]

repair_design

# conb_1 abutting some cells breaks the npc.2 spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

global_connect

# Every supply pin on its net, and every grid shape joined
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {vccd1 vssd1} {
    if {![check_power_grid -net $net]} {
        error "$net grid is not connected"
    }
}

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
