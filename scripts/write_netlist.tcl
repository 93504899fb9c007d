# ============================================================================
# write_netlist.tcl
# Verilog netlist of a layout for simulation
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_layout $::env(LAYOUT_DB)

# Taps, fill, decaps and diodes have no logic and only slow the simulation down
set empty {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} {
            lappend empty [$master getName]
        }
    }
}
write_verilog -remove_cells $empty $::env(OUT_NETLIST)
