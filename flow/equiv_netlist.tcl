# ============================================================================
# equiv_netlist.tcl
# Placed netlist for the equivalence check
# ============================================================================

read_db $::env(IN_DB)
set block [ord::get_db_block]

# The RTL ties scan_out low and the chains drive it now, so the ports leave
# both sides of the comparison and the chain ends stay as inner nets
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
