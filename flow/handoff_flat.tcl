# ============================================================================
# handoff_flat.tcl
# Hand-off netlist, SPEF and SDC timed flat
# ============================================================================

set ::clock_tree_built 1
set here [file dirname [info script]]
source [file join $here settings.tcl]
source [file join $here .. scripts common.tcl]

set top $::env(TOP)
set run $::env(FLAT_RUN)

foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set cells     [get_cells *]
set registers [all_registers -cells]
set macros    [get_cells -quiet -filter "ref_name == $sram_master" *]
result netlist/$run [expr {[llength $registers] && [llength $macros] == 6}] \
    "[llength $cells] instances, [llength $registers] registers, [llength $macros] SRAMs"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
result sdc/$run [expr {[llength [all_clocks]] == 2}] \
    "[file tail $::env(HANDOFF_SDC)] gives [join [lsort [lmap clock [all_clocks] {get_name $clock}]] { and }]"

read_spef $::env(HANDOFF_SPEF)

# A driver without parasitics passes only on a net that nothing loads, as
# the unused SRAM outputs, carry outputs and tie outputs are
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing  0
set unloaded 0
set loaded   {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr missing
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend loaded "$name (not found)"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        lappend loaded $name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] || $reported != $missing} {
    error "unread parasitic annotation report: $annotation"
}
set summary "[file tail $::env(HANDOFF_SPEF)] leaves out $unloaded drivers of unloaded nets"
if {[llength $loaded]} {
    append summary ", and [llength $loaded] loaded ones: [join [lrange $loaded 0 4] {, }]"
}
result parasitics/$run [expr {![llength $loaded]}] $summary

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold  { report_worst_slack -min -digits 3 }
set ok [expr {[regexp {worst slack max (-?[0-9.]+)} $setup -> setup_slack]
              && [regexp {worst slack min (-?[0-9.]+)} $hold -> hold_slack]}]
if {$ok} {
    result timing/$run 1 [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
} else {
    result timing/$run 0 "no worst slack: $setup $hold"
}

finish
