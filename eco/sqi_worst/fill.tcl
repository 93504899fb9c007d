# ============================================================================
# fill.tcl
# Fill and decap cells back, final database
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. .. flow stage_report.tcl]
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Release fill
# ----------------------------------------------------------------------------

# The placement blockages served the change alone, since the release has none
set blockages [$block getBlockages]
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
puts "placement blockages of the change removed: [llength $blockages]"

# Sites taken by new cells, by row, as {left right}. Release cells never
# shared a site with fill.
set rows [dict create]
foreach name [read_names $::env(ADDED)] {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

proc covered {y left right} {
    global rows
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach span [dict get $rows $y] {
        lassign $span x1 x2
        if {$x1 < $right && $x2 > $left} {
            return 1
        }
    }
    return 0
}

# A fill or decap cell of release 1.0 goes back with its name and place
# unless a new cell covers part of it. Those that gave way are listed.
set given_way [open $::env(OUT_DB).given_way w]
set back 0
set file [open $::env(FILL)]
while {[gets $file line] >= 0} {
    lassign $line name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    if {[covered $y $x $right]} {
        puts $given_way "$name $master"
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr back
}
close $file
close $given_way
puts "release fill and decap cells back in place: $back"

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------

# The gaps beside the new cells take new fill, decaps first as in the base
# flow
set filler_cells {
    sky130_fd_sc_hd__decap_12
    sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
# The tie cells' padding of the legalizations does not hold for fill, which
# abuts them in the release as signed off
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement -verbose
global_connect

set antennas [check_antennas -report_file $::env(REPORT_DIR)/sqi_worst_finish_antenna.rpt]
puts "antenna violations: $antennas"

check_names
write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def

# ----------------------------------------------------------------------------
# Report on extracted parasitics
# ----------------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RCX_MAX) fast $::env(RCX_MIN)] {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT_DB)_$corner.spef
}
read_spef -corner slow $::env(OUT_DB)_slow.spef
read_spef -corner fast $::env(OUT_DB)_fast.spef
stage_report sqi_worst
