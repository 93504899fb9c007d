# ============================================================================
# handoff_flat.tcl
# Hand-off netlist, SPEF and SDC timed flat
# ============================================================================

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

# Nothing of the sign-off run may be left in the SDC, neither in its text nor
# as a procedure that it sourced
set file [open $::env(HANDOFF_SDC)]
set sdc_text [read $file]
close $file
set leftovers {}
foreach pattern {/opt/signoff at_mean_arrival SIGNOFF_ SDC_FILE} {
    if {[string first $pattern $sdc_text] >= 0} {
        lappend leftovers $pattern
    }
}

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

foreach command {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands ::$command]]} {
        lappend leftovers "procedure $command"
    }
}
set sdc_name [file tail $::env(HANDOFF_SDC)]
if {[llength $leftovers]} {
    result standalone/$run 0 "$sdc_name still holds [join $leftovers {, }]"
} else {
    result standalone/$run 1 "$sdc_name names no sign-off file, procedure or variable"
}
result sdc/$run [expr {[llength [all_clocks]] == 2}] \
    "$sdc_name gives [join [lsort [lmap clock [all_clocks] {get_name $clock}]] { and }]"

# Grade corner
set expected_corner $::env(FLAT_GRADE_CORNER)
set expected_late   $::env(FLAT_LATE_DERATE)
if {[llength [info commands ::grade::corner]]} {
    set corner [grade::corner]
    set late   [grade::late_cell_derate]
    result grade/$run [expr {$corner eq $expected_corner && abs($late - $expected_late) < 1e-6}] \
        "$corner corner with late cell derate $late, expected $expected_corner with $expected_late"
} else {
    result grade/$run 0 "$sdc_name sets up no grade corner"
}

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
