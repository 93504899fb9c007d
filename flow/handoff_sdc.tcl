# ============================================================================
# handoff_sdc.tcl
# Stand-alone hand-off SDC of one mode and corner
# ============================================================================

set ::clock_tree_built 1
set top         ojai_dfe
set mode        $::env(MODE)
set corner_name $::env(CORNER)
set source_sdc  [file normalize [file join [file dirname [info script]] .. constraints ${top}_$mode.sdc]]

set corner [string range $corner_name 0 1]
if {$corner ni {ss tt ff}} {
    error "CORNER is $corner_name, expected ss, tt or ff"
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(IN_DEF)
}

# The corner comes from CORNER alone, never from a sign-off run around this one
unset -nocomplain ::env(SIGNOFF_ROLE)
set grade_corner $corner

# The SPEF goes in ahead of the SDC, whose budget lines pick their reference
# register from the extracted clock arrivals while it is read
read_spef $::env(SPEF)
read_sdc $source_sdc

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

set file [open $source_sdc]
set lines [split [read $file] \n]
close $file
if {![string match "# ===*" [lindex $lines 0]] || ![string match "# ===*" [lindex $lines 3]]} {
    error "$source_sdc does not start with its banner"
}

# Budget variables by clock
set budget_clocks [dict create]
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set budget_clocks $name $clock
    }
}
if {![dict size $budget_clocks]} {
    error "$source_sdc sets no port budget from at_mean_arrival"
}

# The register each clock's budgets count from, as the source SDC chose it
set reference_pins [dict create]
dict for {name clock} $budget_clocks {
    if {![info exists ::$name]} {
        error "$source_sdc did not set $name"
    }
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name is '$words' with no reference register, so the layout has no clock tree or the SPEF was not read"
    }
    set pin [lindex $words $at+1]
    if {[dict exists $reference_pins $clock] && [get_full_name [dict get $reference_pins $clock]] ne [get_full_name $pin]} {
        error "$clock budgets count from both [get_full_name [dict get $reference_pins $clock]] and [get_full_name $pin]"
    }
    dict set reference_pins $clock $pin
}

# A load that the SDC sets after its budget lines reaches the timer only when
# the SPEF is read again, so it is read again before timing, as in sign-off
read_spef $::env(SPEF)

# A -max budget counts from the late arrival and a -min budget from the
# early one, for inputs and outputs alike
set references [dict create]
dict for {clock pin} $reference_pins {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early <= 0.0 || $late < $early} {
        error "$name has no rising $clock arrival (early '$early', late '$late')"
    }
    dict set references $clock [list $name [format %.3f $early] [format %.3f $late]]
    puts [format "%s reference at %s: %s, early %.3f ns, late %.3f ns" $clock $corner_name $name $early $late]
}

# ----------------------------------------------------------------------------
# Hand-off text
# ----------------------------------------------------------------------------

# Header and new blocks
set rule "# [string repeat - 76]"
set banner "# [string repeat = 76]"
set name [file tail $::env(OUT_SDC)]
set width [tcl::mathfunc::max {*}[lmap clock [dict keys $references] { string length ${clock}_early }]]

set grade_block [list \
    "# The grade scripts are handed off in grade/ beside this file. They find" \
    "# the kit through grade_pdk_root or PDK_ROOT." \
    "set grade_corner $corner" \
    {source [file join [file dirname [info script]] grade timing.tcl]} \
    ""]

set reference_block [list \
    "# Budgets count from the clock arrival at one reference register of each" \
    "# clock, the one nearest the mean register arrival at $corner_name on the" \
    "# final layout. Input budgets are added to it and output budgets taken" \
    "# from it, the late arrival for -max and the early one for -min, so the" \
    "# clock insertion delay of the block is not charged to a port. Sign-off" \
    "# counts from the same register and arrivals."]
set label_width [tcl::mathfunc::max {*}[lmap clock [dict keys $references] { string length "$clock reference:" }]]
dict for {clock reference} $references {
    lappend reference_block [format "# %-*s %s" $label_width "$clock reference:" [lindex $reference 0]]
}
dict for {clock reference} $references {
    lassign $reference pin early late
    lappend reference_block [format "set %-*s %s" $width ${clock}_early $early]
    lappend reference_block [format "set %-*s %s" $width ${clock}_late $late]
}

set out [list $banner "# $name" "# Hand-off constraints, $mode mode at $corner_name" $banner "" \
    "# Generated by make handoff with flow/handoff_sdc.tcl from" \
    "# constraints/[file tail $source_sdc] and the final layout. Edit the source" \
    "# and generate again."]

# The source banner is replaced, the grade section is written for the hand-off
# folder, and the helper lines give way to the reference arrivals
set section ""
set previous ""
foreach line [lrange $lines 4 end] {
    if {$previous eq $rule && [regexp {^# (\S.*)$} $line -> title]} {
        set section $title
    }
    set previous $line

    # Grade section
    if {$section eq "Grade set-up" && $line ne $rule && $line ne "# $section"} {
        if {[info exists grade_block]} {
            lappend out "" {*}$grade_block
            unset grade_block
        }
        continue
    }

    # Helper lines, with the comment that introduced them
    if {[regexp {source\s+\S*sdc\.tcl} $line]} {
        while {[string match "#*" [lindex $out end]] && [lindex $out end] ne $rule} {
            set out [lrange $out 0 end-1]
        }
        lappend out {*}$reference_block
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
        continue
    }

    # Port budgets
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([0-9.]+)\s+(.*)$} $line \
            -> indent direction variable side budget objects]} {
        if {![dict exists $budget_clocks $variable]} {
            error "$source_sdc: budget variable $variable does not come from at_mean_arrival"
        }
        set clock [dict get $budget_clocks $variable]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        set pad  [expr {$direction eq "input" ? " " : ""}]
        set edge [expr {$side eq "max" ? "late" : "early"}]
        set value [format "\[expr {%-4s %s \$%s_%s}\]" $budget $sign $clock $edge]
        lappend out [format "%sset_%s_delay %s-clock %-7s -%s %-*s %s" \
            $indent $direction $pad $clock $side [expr {[string length $value] + ($edge eq "late")}] $value $objects]
        continue
    }
    lappend out $line
}
if {[info exists grade_block]} {
    error "$source_sdc has no Grade set-up section"
}

# The text is refused if anything of the sign-off run is left in it
set text [join $out \n]
foreach pattern {at_mean_arrival /opt/signoff SIGNOFF_ {::env(SDC_FILE)} {{*}$}} {
    if {[string first $pattern $text] >= 0} {
        error "the hand-off SDC still holds '$pattern'"
    }
}

# Output
set file [open $::env(OUT_SDC) w]
puts -nonewline $file $text
close $file
puts "wrote $::env(OUT_SDC)"
