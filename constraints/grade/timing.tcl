# ============================================================================
# timing.tcl
# Grade transition limits and derates
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

namespace eval grade {
    variable data_transition  1.0
    variable clock_transition 0.5
    variable ocv              0.05
    variable aging            0.10
    variable typical_view     0.10
    variable typical_only     {sky130_sram_1kbyte_1rw1r_32x256_8}
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# grade_corner takes a kit corner (ss_100C_1v60) or a role (slow). Unset, it
# means the slow corner, which the layout flow times.
proc grade::corner {} {
    set corner slow
    if {[info exists ::grade_corner]} {
        set corner $::grade_corner
    }
    switch -glob -- $corner {
        ss* - slow    { return slow }
        tt* - typical { return typical }
        ff* - fast    { return fast }
    }
    error "grade: grade_corner is $corner, expected ss, tt, ff or slow, typical, fast"
}

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------

# The design-wide limit takes the tighter of the grade and the library
# default. A pin limit in the Liberty holds on its own pin in the timer, so
# pins below the grade limit are only counted.
proc grade::transition_limits {} {
    variable data_transition
    variable clock_transition
    set liberty [cell_liberty [corner]]
    lassign [liberty_transitions $liberty] default pins
    set data  [expr {min($data_transition, $default)}]
    set clock [expr {min($clock_transition, $data)}]
    set tighter 0
    foreach limit $pins {
        if {$limit < $data} {
            incr tighter
        }
    }
    list $data $clock $default $tighter [file tail $liberty]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# At the slow corner cell delays take 10% more late for aging over the
# 15-year profile at a 150 C junction, on top of the on-chip variation
proc grade::late_cell_derate {} {
    variable ocv
    variable aging
    set late [expr {1.0 + $ocv}]
    if {[corner] eq "slow"} {
        set late [expr {$late * (1.0 + $aging)}]
    }
    format %.6g $late
}

# ----------------------------------------------------------------------------
# Set-up
# ----------------------------------------------------------------------------

# Needs the clocks, so it is sourced after them
proc grade::apply {} {
    variable ocv
    variable typical_view
    variable typical_only

    # Transition limits
    lassign [transition_limits] data clock default tighter liberty
    set_max_transition $data [current_design]
    set_max_transition -clock_path $clock [all_clocks]

    # On-chip variation and aging
    set late [late_cell_derate]
    set_timing_derate -early [format %.6g [expr {1.0 - $ocv}]]
    set_timing_derate -late  [format %.6g [expr {1.0 + $ocv}]]
    set_timing_derate -late  -cell_delay $late

    # Cells with a typical view only take 10% more on their own arcs each way
    foreach name $typical_only {
        set cells [get_lib_cells */$name]
        set_timing_derate -early -cell_delay [format %.6g [expr {(1.0 - $ocv) * (1.0 - $typical_view)}]] $cells
        set_timing_derate -late  -cell_delay [format %.6g [expr {$late * (1.0 + $typical_view)}]] $cells
    }

    # Summary
    puts [format "grade: %s corner, transition %.2f ns data and %.2f ns clock (%s default %.2f ns,\
        %d pin limits below), late cell derate %s" [corner] $data $clock $liberty $default $tighter $late]
}

grade::apply
