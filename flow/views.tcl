# ============================================================================
# views.tcl
# Derated clock arrivals of the final layout at one corner
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]

set top        $::env(TOP)
set corner     $::env(VIEW_CORNER)
set dir        $::env(VIEW_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $dir $report_dir

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)

# The timing model counts the SDC's driving cell into every arc, so the
# views are timed with a copy of the SDC without it
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set sdc $report_dir/views_$corner.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $dir/${top}_$corner.spef
report_checks -path_delay min_max -digits 3 > $report_dir/views_${corner}_checks.txt

# ----------------------------------------------------------------------------
# Derated clock arrivals
# ----------------------------------------------------------------------------

# Earliest early and latest late arrival at the clock pins of the registers
# and SRAMs of each clock, with the SDC's derates, against which the model
# session judges its clock tree arcs. The spare flops stand behind tied-off
# gates and get no clock.
set file [open $report_dir/views_${corner}_arrivals.txt w]
foreach clock {rx_clk reg_clk} {
    set earliest  1e9
    set latest   -1e9
    set pins [all_registers -clock $clock -clock_pins]
    set pins [lmap pin $pins { if {[string match spare_* [get_full_name $pin]]} continue; set pin }]
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
    }
    puts $file [format "%s %d %.4f %.4f" $clock [llength $pins] $earliest $latest]
}
close $file
