# ============================================================================
# handoff_read.tcl
# Abstract and timing model read back under a top
# ============================================================================

set here [file dirname [info script]]
source [file join $here settings.tcl]
source [file join $here .. scripts common.tcl]

set top    $::env(TOP)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog [file join $here handoff_top.v]
link_design handoff_top

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Edge and layer of every signal pin, as placed at the floorplan
set expected [dict create rx_clk [list west $rx_clk_layer] reg_clk [list south $reg_clk_layer]]
foreach name [concat rx_rst_n eq_valid [bus eq_sample 100] [bus tx_symbol 20]] {
    dict set expected $name [list west $west_layer]
}
foreach name [concat dec_valid [bus dec_symbol 20] [bus sqi_mse 16]] {
    dict set expected $name [list east $east_layer]
}
foreach name [concat reg_rst_n csr_req csr_write [bus csr_addr 8] [bus csr_wdata 16] csr_ack \
                     [bus csr_rdata 16] scan_en scan_mode [bus scan_in 16] [bus scan_out 16]] {
    dict set expected $name [list south $south_layer]
}

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

set cell [get_cells u_block]
set reference [get_property $cell ref_name]
set pins [get_pins -of_objects $cell]
set loose 0
foreach pin $pins {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        incr loose
    }
}
result link/$corner [expr {$reference eq $top && [llength $pins] == [dict size $expected] && !$loose}] \
    "u_block is $reference with [llength $pins] pins for [dict size $expected] ports, $loose of them unconnected"

# ----------------------------------------------------------------------------
# Abstract outline and pins
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "no macro $top in $::env(HANDOFF_LEF)"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
result abstract/outline [expr {[$master isBlock] && abs($width - $die_width) < 0.005 && abs($height - $die_height) < 0.005}] \
    [format "%s %.2f by %.2f um, die %.2f by %.2f um" [$master getType] $width $height $die_width $die_height]

proc pin_places {mterm} {
    global width height dbu
    set places {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set left   [expr {[$box xMin] / double($dbu)}]
            set right  [expr {[$box xMax] / double($dbu)}]
            set bottom [expr {[$box yMin] / double($dbu)}]
            set top    [expr {[$box yMax] / double($dbu)}]
            set edges {}
            if {$left < 0.001}             { lappend edges west }
            if {$right > $width - 0.001}   { lappend edges east }
            if {$bottom < 0.001}           { lappend edges south }
            if {$top > $height - 0.001}    { lappend edges north }
            lappend places [list [join $edges +] [[$box getTechLayer] getName]]
        }
    }
    return [lsort -unique $places]
}

set placed    [dict create]
set misplaced {}
set supplies  {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set places [pin_places $mterm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [$mterm getSigType] on [lsort -unique [lmap place $places {lindex $place 1}]]"
        continue
    }
    if {![dict exists $expected $name]} {
        lappend misplaced "$name (not a port)"
        continue
    }
    set want [dict get $expected $name]
    if {$places ne [list $want]} {
        lappend misplaced "$name at {$places}, not {$want}"
    } else {
        dict incr placed [lindex $want 0]
    }
}
set absent [lmap name [dict keys $expected] {
    if {[$master findMTerm $name] ne "NULL"} continue
    set name
}]
set summary "[join [lmap {edge count} $placed {format "%d %s" $count $edge}] {, }] pins on their edge and layer"
if {[llength $misplaced]} {
    append summary ", [llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]"
}
if {[llength $absent]} {
    append summary ", [llength $absent] missing: [join [lrange $absent 0 4] {, }]"
}
result abstract/pin_sides [expr {![llength $misplaced] && ![llength $absent]}] $summary

set supply_ok [expr {[llength $supplies] == 2}]
foreach line $supplies {
    if {![regexp {^(vccd1 POWER|vssd1 GROUND) on met5$} $line]} {
        set supply_ok 0
    }
}
result abstract/supplies $supply_ok [join $supplies {, }]

# ----------------------------------------------------------------------------
# Abstract against the timing model
# ----------------------------------------------------------------------------

set differ {}
set lib_ports 0
foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$top]] {
    set name [get_property $lib_pin name]
    set mterm [$master findMTerm $name]
    incr lib_ports
    if {$mterm eq "NULL"} {
        lappend differ "$name only in the model"
        continue
    }
    set lef_direction [string tolower [$mterm getIoType]]
    set lib_direction [get_property $lib_pin direction]
    if {$lef_direction ne $lib_direction} {
        lappend differ "$name $lef_direction in the abstract, $lib_direction in the model"
    }
}
set signal_pins [expr {[llength [$master getMTerms]] - [llength $supplies]}]
set summary "$lib_ports model ports against $signal_pins signal pins in the abstract"
if {[llength $differ]} {
    append summary ", [llength $differ] differ: [join [lrange $differ 0 4] {, }]"
}
result model/ports [expr {![llength $differ] && $lib_ports == [dict size $expected] && $signal_pins == $lib_ports}] $summary

# ----------------------------------------------------------------------------
# Timing through the model
# ----------------------------------------------------------------------------

create_clock -name rx_clk  -period 13.333 [get_ports rx_clk]
create_clock -name reg_clk -period 40.0   [get_ports reg_clk]
set_propagated_clock [all_clocks]

# Latest clock tree arc of a clock pin at zero input slew
set file [open $::env(HANDOFF_LIB)]
set model_text [read $file]
close $file
proc tree_arc {clock} {
    global model_text
    set start [string first "pin(\"$clock\")" $model_text]
    set at    [string first "timing_type : max_clock_tree_path;" $model_text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([-0-9.eE]+)} $model_text -> value]} {
        error "no clock tree arc on $clock in $::env(HANDOFF_LIB)"
    }
    return $value
}

# An output launched by the block's registers arrives after the insertion
# delay that the clock tree arc gives
foreach {clock output} {rx_clk dec_valid reg_clk csr_ack} {
    set insertion [tree_arc $clock]
    set arrival   [get_property [get_pins u_block/$output] arrival_max_rise]
    result model/${clock}_to_$output [expr {[string is double -strict $arrival] && $arrival > $insertion && $arrival < 1e3}] \
        [format "%s arrives %.3f ns after %s, clock tree arc %.3f ns" $output $arrival $clock $insertion]
}

set_input_delay  0 -clock rx_clk [get_ports {eq_valid eq_sample[*] tx_symbol[*]}]
set_output_delay 0 -clock rx_clk [get_ports {dec_valid dec_symbol[*] sqi_mse[*]}]
set_input_delay  0 -clock reg_clk [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay 0 -clock reg_clk [get_ports {csr_ack csr_rdata[*]}]

foreach {from clock} {eq_sample[0] rx_clk csr_wdata[0] reg_clk} {
    set slack [get_property [get_pins u_block/$from] slack_max_rise]
    result model/setup_$from [expr {[string is double -strict $slack] && abs($slack) < 1e3}] \
        [format "setup arc to %s timed against %s, slack %.3f ns" $from $clock $slack]
}

report_checks -path_delay min_max -digits 3 -fields {slew cap}

finish
