# ============================================================================
# synth.tcl
# Synthesis script for the synthesis tool
# ============================================================================

source flow/settings.tcl

set top     $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, because the first Liberty sets the units
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and stored polarity, so that the register
# count and the equivalence check follow the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(RTL_FILES)

# An SDC file reads only below its own folder and the folders given here.
# The grade scripts read the kit's Liberty and LEF under PDK_ROOT.
read_sdc -read_dir $::env(SIGNOFF_HOME) -read_dir $::env(PDK_ROOT) $::env(SDC_FILE)

# Gates that are held open would otherwise be folded into their clock
set_dont_touch [get_cells -hierarchical *.u_icg]

# A metal-only change moves a revision bit by reconnecting its tie cell, so
# the cells stay and the read logic behind them keeps both values
set_dont_touch [get_cells -hierarchical *.u_revision_ties.*]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_checks -path_count 20 > $out_dir/reports/timing.txt
report_estimate > $out_dir/reports/estimate.txt

set cells       0
set logic_cells 0
set registers   0
set macros      0
set cell_area   0.0
set macro_area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__s?e?df} $master]} {
        incr registers
    }
    if {![get_property $cell is_buffer] && ![regexp {__conb_} $master]} {
        incr logic_cells
    }
}

set summary [open $out_dir/reports/summary.txt w]
puts $summary [format "%-18s %d"   cells          $cells]
puts $summary [format "%-18s %d"   logic_cells    $logic_cells]
puts $summary [format "%-18s %d"   registers      $registers]
puts $summary [format "%-18s %d"   macros         $macros]
puts $summary [format "%-18s %.1f" cell_area_um2  $cell_area]
puts $summary [format "%-18s %.1f" macro_area_um2 $macro_area]
close $summary
