# ============================================================================
# paths.tcl
# Slack and transition of the nets of the change
# ============================================================================

source [file join [file dirname [info script]] .. .. scripts spare_map.tcl]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set file  [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file

puts "corner $::env(CORNER), mode $::env(MODE)"

# ----------------------------------------------------------------------------
# Transition and load of every net of the change
# ----------------------------------------------------------------------------

puts [format "%-56s %6s %9s %9s" net pins "slew ns" "load pF"]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set sta_net [sta::db_to_sta_net $net]
    set worst 0.0
    set pins 0
    foreach pin [get_pins -of_objects $sta_net] {
        incr pins
        foreach rise_fall {rise fall} {
            set slew [get_property $pin slew_max_$rise_fall]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    set load [sta::format_capacitance [$sta_net capacitance [sta::cmd_scene] max] 4]
    puts [format "%-56s %6d %9.3f %9s" $name $pins $worst $load]
}

# ----------------------------------------------------------------------------
# Paths through the new cells
# ----------------------------------------------------------------------------

# The flops and clock gates of the change by role in the spare map, and the
# acknowledge flop whose next state the change builds
set spare_map [read_spare_map $::env(SPARE_MAP)]
set flops [spare_map_cells $spare_map register]
set gates [spare_map_cells $spare_map gate]
if {[llength $flops] != 4 || [llength $gates] != 2} {
    error "the spare map names [llength $flops] registers and [llength $gates] clock gates"
}

set ends [list [get_pins u_csr_regs.rx_ack\$_DFFE_PP_/D]]
foreach flop $flops {
    lappend ends [get_pins -of_objects [get_cells $flop] -filter "direction == input"]
}
foreach gate $gates {
    lappend ends [get_pins $gate/GATE] [get_pins $gate/SCE]
}
foreach end $ends {
    foreach pin $end {
        report_checks -to $pin -path_delay max -format end
        report_checks -to $pin -path_delay min -format end
    }
}
foreach flop $flops {
    set outputs [get_pins -of_objects [get_cells $flop] -filter "direction == output"]
    report_checks -from $outputs -path_delay max -format end
    report_checks -from $outputs -path_delay min -format end
}
