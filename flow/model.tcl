# ============================================================================
# model.tcl
# Liberty timing model of the final layout at one corner
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] settings.tcl]

set top        $::env(TOP)
set corner     $::env(VIEW_CORNER)
set dir        $::env(VIEW_DIR)
set report_dir $::env(REPORT_DIR)

# The model writer leaves set_timing_derate out. The libraries come in as
# copies with the SDC's cell derates folded in, late for max and early for
# min timing, and the SDC's own derates are then taken off.
foreach lib $::env(MODEL_LATE_LIBS) {
    read_liberty -max $lib
}
foreach lib $::env(MODEL_EARLY_LIBS) {
    read_liberty -min $lib
}
read_db $::env(IN_DB)
read_sdc $report_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set lib_file $dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

# The writer's own first line is replaced by one that names this script
set file [open $lib_file]
set text [read $file]
close $file
regsub {^/\*[^\n]*\*/\n} $text "/* [file tail $lib_file], written by flow/model.tcl from the final layout, do not edit */\n" text
set file [open $lib_file w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Insertion delay in the clock arcs
# ----------------------------------------------------------------------------

# Rise value at zero input slew of a clock tree arc of a clock pin
proc tree_arc {clock kind} {
    global text
    set start [string first "pin(\"$clock\")" $text]
    set at    [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)} $text -> value]} {
        error "no $kind clock tree arc on $clock in the timing model"
    }
    return $value
}

# Each clock tree arc must equal the register arrival of this session, and
# lie within derate_tolerance of the arrival with the SDC's own derates.
# The copies leave out the 5% net derate and shift the delay calculation
# slightly, which came to about 1% at ss_100C_1v60.
set derate_tolerance 0.02
set failed 0
set file [open $report_dir/views_${corner}_arrivals.txt]
set reference [read $file]
close $file
set file [open $report_dir/views_${corner}_clocks.txt w]
puts $file [format "%-8s  %-4s  %6s  %8s  %8s  %8s" clock arc pins session derated model]
foreach line [split [string trim $reference] \n] {
    lassign $line clock count derated_min derated_max
    set earliest  1e9
    set latest   -1e9
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    foreach {kind session derated} [list min $earliest $derated_min max $latest $derated_max] {
        set model [tree_arc $clock $kind]
        set row   [format "%-8s  %-4s  %6d  %8.3f  %8.3f  %8.3f" $clock $kind [llength $pins] $session $derated $model]
        puts $file $row
        puts "clock tree arc $corner $row"
        if {[llength $pins] != $count || abs($model - $session) > 0.005
            || abs($model / $derated - 1.0) > $derate_tolerance} {
            incr failed
        }
    }
}
close $file
if {$failed} {
    error "$failed clock tree arcs of the $corner model miss the register arrivals"
}
