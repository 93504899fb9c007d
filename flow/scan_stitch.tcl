# ============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

set reg_flops [scan_flops reg_clk]
set rx_flops  [scan_flops rx_clk]

set total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr total
    }
}
if {$total != [llength $reg_flops] + [llength $rx_flops]} {
    error "[expr {$total - [llength $reg_flops] - [llength $rx_flops]}] scan flops belong to neither clock"
}

# ----------------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain runs north through the west half of its strip and back south
# through the east half, so that it starts and ends near its south edge pins
proc strip_order {flops} {
    set placed [lmap inst $flops { list $inst {*}[centre $inst] }]
    set by_x   [lsort -integer -index 1 $placed]
    set half   [expr {[llength $by_x] / 2}]
    set north  [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $north $south] { lindex $entry 0 }
}

# The last flop drives a port. It must never be a synchronizer's first stage,
# and it must have an asynchronous reset or set, so that scan_out is known
# once reset has acted in the functional mode. The nearest such flop to the
# end of the chain is moved there.
proc safe_end {flops} {
    global sync_first_stage
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        set name [string map {\\ ""} [$inst getName]]
        set cleared [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
        if {$cleared && ![string match $sync_first_stage $name]} {
            return [concat [lreplace $flops $index $index] [list $inst]]
        }
    }
    error "no flop with a reset can end the chain"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [dict create $reg_chain [safe_end [strip_order $reg_flops]]]

set rx_chains [expr {$scan_chains - 1}]
set rx_sorted [lmap entry [lsort -integer -index 1 [lmap inst $rx_flops { list $inst {*}[centre $inst] }]] {
    lindex $entry 0
}]
set count [llength $rx_sorted]
set chain 0
for {set group 0} {$group < $rx_chains} {incr group} {
    if {$chain == $reg_chain} {
        incr chain
    }
    set first [expr {$group * $count / $rx_chains}]
    set last  [expr {($group + 1) * $count / $rx_chains - 1}]
    dict set chains $chain [safe_end [strip_order [lrange $rx_sorted $first $last]]]
    incr chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

set scan_en [[$block findBTerm scan_en] getNet]
set table [open $::env(OUT_DB).chains.tsv w]
puts $table "chain\tposition\tclock\tinstance"

dict for {chain flops} $chains {
    set clock [expr {$chain == $reg_chain ? "reg_clk" : "rx_clk"}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $scan_en
        set net [output_net $inst]
        puts $table "$chain\t$position\t$clock\t[string map {\\ ""} [$inst getName]]"
        incr position
    }

    # The tied scan output takes the chain end, through its port buffer if
    # synthesis left one
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver "NULL"
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [[$driver getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        [$driver findITerm A] connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
    }
}
close $table

# Tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

dict for {chain flops} $chains {
    puts [format "chain %2d  %5d flops" $chain [llength $flops]]
}

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
