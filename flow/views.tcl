# ============================================================================
# views.tcl
# Hand-off views of the final layout at one corner
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]

set top    $::env(TOP)
set corner $::env(VIEW_CORNER)
set dir    $::env(VIEW_DIR)
file mkdir $dir

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)

# The timing model counts the SDC's driving cell into every arc, so the
# views are written from a copy of the SDC without it
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set file [open $dir/${top}_views.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
read_sdc $dir/${top}_views.sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 $::env(VIEW_RCX)
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $dir/${top}_$corner.spef
read_spef $dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner -cell_name $top $dir/${top}_$corner.lib
report_checks -path_delay min_max -digits 3 > $dir/${top}_${corner}_checks.txt

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Written once, from the typical session
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $dir/$top.lef
    write_verilog $dir/$top.v
    write_verilog -include_pwr_gnd $dir/${top}_power.v
}
