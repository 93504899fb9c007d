# ============================================================================
# netlist.tcl
# New registers, their cones and the read terms
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

set registers {}
set cells     {}
set terms     {}
set known     [dict create]
set file [open $::env(CONES)]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        register { lappend registers [lrange $line 1 end] }
        cell     { lappend cells [lrange $line 1 end] }
        term     { lappend terms [lrange $line 1 end] }
        leaf {
            lassign $line - net inst_name pin
            set iterm [[find_inst $inst_name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "leaf $inst_name/$pin has no net in the release 1.0 database"
            }
            dict set known $net [$iterm getNet]
        }
        port {
            lassign $line - net port
            dict set known $net [[$block findBTerm $port] getNet]
        }
        default { error "unread line in $::env(CONES): $line" }
    }
}
close $file
puts "edit list: [llength $registers] registers, [llength $cells] cone cells, [llength $terms] read terms"

# ----------------------------------------------------------------------------
# Gates that the release already has
# ----------------------------------------------------------------------------

# A cone gate whose inputs are all existing nets, and which equals a gate of
# the same cell on the same nets up to buffers, is not copied. Its loads take
# the existing output, so that the reset and scan controls stay on their
# release trees.
proc input_pins {pins} {
    set inputs {}
    foreach {pin net} $pins {
        if {$pin ni {X Y Q Q_N HI LO COUT SUM GCLK}} {
            lappend inputs $pin $net
        }
    }
    return $inputs
}

proc output_pin {pins} {
    foreach {pin net} $pins {
        if {$pin in {X Y Q Q_N HI LO COUT SUM GCLK}} {
            return [list $pin $net]
        }
    }
    error "cell with no output: $pins"
}

proc matching_gate {master inputs} {
    global known
    set roots {}
    foreach {pin net} $inputs {
        lappend roots $pin [[root_net [dict get $known $net]] getName]
    }
    lassign $inputs first_pin first_net
    set queue [list [root_net [dict get $known $first_net]]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
                continue
            }
            if {[[$inst getMaster] getName] ne $master || [[$iterm getMTerm] getName] ne $first_pin} {
                continue
            }
            set same 1
            foreach {pin root} $roots {
                set other [[$inst findITerm $pin] getNet]
                if {$other eq "NULL" || [[root_net $other] getName] ne $root} {
                    set same 0
                    break
                }
            }
            if {$same} {
                return $inst
            }
        }
    }
    return NULL
}

set reused 0
set pending $cells
set changed 1
while {$changed} {
    set changed 0
    set rest {}
    foreach cell $pending {
        lassign $cell name master pins
        set inputs [input_pins $pins]
        set ready 1
        foreach {pin net} $inputs {
            if {![dict exists $known $net]} {
                set ready 0
            }
        }
        set match NULL
        if {$ready} {
            set match [matching_gate $master $inputs]
        }
        if {$match eq "NULL"} {
            lappend rest $cell
            continue
        }
        lassign [output_pin $pins] pin net
        dict set known $net [[$match findITerm $pin] getNet]
        puts "cone gate $name is [$match getName]"
        incr reused
        set changed 1
    }
    set pending $rest
}
set cells $pending
puts "gates taken from the release: $reused, gates copied: [llength $cells]"

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set prefix u_csr_regs.eco_

proc net_for {net} {
    global known prefix
    if {$net in {1'b0 1'b1}} {
        error "the cones need a tie cell, which this script does not add"
    }
    if {![dict exists $known $net]} {
        if {[string match u_csr_regs.* $net]} {
            set name $net
        } else {
            set name $prefix[string trim $net _]
        }
        dict set known $net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    }
    dict get $known $net
}

proc add_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [net_for $net]
    }
    return $inst
}

set added {}
foreach cell $cells {
    lassign $cell name master pins
    lappend added [add_cell $prefix[string trim $name _] $master $pins]
}

# Registers as scan flops, as the release swapped every flop after the
# floorplan. The clock and the scan input are joined at placement.
set scan_en [[$block findBTerm scan_en] getNet]
foreach register $registers {
    lassign $register name master pins
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $master -> kind]} {
        error "$name is a $master, which has no scan twin here"
    }
    set pins [dict remove $pins CLK]
    set inst [add_cell $name sky130_fd_sc_hd__s$kind $pins]
    [$inst findITerm SCE] connect $scan_en
    lappend added $inst
}

# ----------------------------------------------------------------------------
# Read terms
# ----------------------------------------------------------------------------

# Each bit of the read data register takes its release value OR the term
foreach term $terms {
    lassign $term bit net
    set flop [find_inst "u_csr_regs.rx_rdata\[$bit\]\$_DFFE_PP_"]
    set d [$flop findITerm D]
    set release_value [$d getNet]
    $d disconnect
    set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_1] [db_name ${prefix}read_or\[$bit\]]]
    set joined [odb::dbNet_create $block [db_name ${prefix}read_d\[$bit\]]]
    [$gate findITerm A] connect $release_value
    [$gate findITerm B] connect [net_for $net]
    [$gate findITerm X] connect $joined
    $d connect $joined
    lappend added $gate
}

puts "cells added: [llength $added]"
set file [open $::env(OUT_DB).added w]
foreach inst $added {
    puts $file [$inst getName]
}
close $file

write_db $::env(OUT_DB).odb
