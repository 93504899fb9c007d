# ============================================================================
# change.tcl
# SQI alarm on spare cells, routed on met1-met3
# ============================================================================

source [file join [file dirname [info script]] .. .. flow open.tcl]
source [file join [file dirname [info script]] .. .. flow clock_nets.tcl]
source [file join [file dirname [info script]] .. .. flow antennas.tcl]
source $::env(ECO_NETS)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The change keeps met4, met5 and the vias that reach them as release 2.0
# has them, so its nets are routed on met1 to met3
set held_layers   {met4 met5 M3M4_PR M4M5_PR via3 via4}
set signal_layers met1-met3

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] 1
}

# Spare logic, ties and their nets are kept from the optimizer. The change
# lifts that where it edits and puts it back afterwards, but not on the
# spares that it uses, which become design cells.
set kept [dict create]

proc unkeep {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set ::kept $object 1
    }
}

# Moves one pin onto a net, creating the net where it is new
proc join_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    unkeep [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        unkeep $old
        touch $old
        $iterm disconnect
    }
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    unkeep $net
    $iterm connect $net
    touch $net
}

proc rename_spare {spare name} {
    set inst [find_inst $spare]
    if {![string match spare_* $spare]} {
        error "$spare is not a spare"
    }
    $inst rename $name
    puts [format "spare %-24s -> %s" $spare $name]
}

# Spare map of the change. Each used spare is named after the term that it
# makes, and its output net after the same term.
set cluster    spare_regs_0
set alarm      $::env(ALARM_REGISTER)
set prefix     u_csr_regs.sqi_alarm_eco
set net_prefix u_csr_regs.eco_alarm

set spare_map [list \
    nor2_0  ${prefix}_mse_high_n      {A $eco_net(sqi_mse_15) B $eco_net(sqi_mse_14) Y ${net_prefix}_mse_high_n} \
    nor2_1  ${prefix}_mse_low_n       {A $eco_net(sqi_mse_13) B $eco_net(sqi_mse_12) Y ${net_prefix}_mse_low_n} \
    a21oi_0 ${prefix}_set             {A1 ${net_prefix}_mse_high_n A2 ${net_prefix}_mse_low_n B1 $eco_net(dec_valid_n)
                                       Y ${net_prefix}_set} \
    nand2_0 ${prefix}_address_n       {A $eco_net(address_low) B $eco_net(address_high) Y ${net_prefix}_address_n} \
    nor2_2  ${prefix}_select          {A ${net_prefix}_address_n B $eco_net(access_n) Y ${net_prefix}_select} \
    inv_0   ${prefix}_write_n         {A $eco_net(access_write) Y ${net_prefix}_write_n} \
    and2_0  ${prefix}_taken           {A ${net_prefix}_select B ${net_prefix}_write_n X ${net_prefix}_taken} \
    or2_0   ${prefix}_enable          {A ${net_prefix}_set B ${net_prefix}_taken X ${net_prefix}_enable} \
    gate    ${prefix}_gate            {GATE ${net_prefix}_enable SCE $eco_net(scan_en)} \
    flop_0  $alarm                    {D ${net_prefix}_set SCD $eco_net(scan_link) SCE $eco_net(scan_en)
                                       RESET_B $eco_net(reset) Q u_csr_regs.sqi_alarm} \
    mux2_0  ${prefix}_rdata           {A0 $eco_net(rdata_d) A1 u_csr_regs.sqi_alarm S ${net_prefix}_select
                                       X ${net_prefix}_rdata} \
]

# An input far from the cluster comes through a spare buffer of the grid
# cluster nearest its flop
set repeated {}
foreach term {sqi_mse_12 sqi_mse_13 sqi_mse_14 sqi_mse_15 access_write} {
    if {[info exists eco_net(${term}_repeater)]} {
        set buffer $eco_net(${term}_repeater)
        join_pin $buffer A $eco_net($term)
        join_pin $buffer X ${net_prefix}_$term
        set eco_net($term) ${net_prefix}_$term
        lappend repeated $buffer ${prefix}_${term}_buffer
    }
}

set used {}
foreach {spare name pins} $spare_map {
    foreach {pin net} [subst $pins] {
        join_pin ${cluster}_$spare $pin $net
    }
    lappend used ${cluster}_$spare $name
}
lappend used {*}$repeated

# Read data of bit 1 through the mux, and the alarm flop into the chain
join_pin $eco_net(rdata_flop) D ${net_prefix}_rdata
join_pin $eco_net(chain_after) SCD u_csr_regs.sqi_alarm

# The second flop of the used gate stays a spare, held in reset
join_pin ${cluster}_flop_1 RESET_B ${cluster}_lo

# Metal revision bit 0 from LO to HI
set tie [find_inst $eco_net(revision_tie)]
set revision [find_net $eco_net(revision_net)]
unkeep $tie
unkeep $revision
[$tie findITerm LO] disconnect
set high_net [[$tie findITerm HI] getNet]
if {$high_net ne "NULL"} {
    if {[llength [$high_net getITerms]] > 1} {
        error "HI of $eco_net(revision_tie) drives more than its own net"
    }
    unkeep $high_net
    [$tie findITerm HI] disconnect
    dict unset kept $high_net
    odb::dbNet_destroy $high_net
}
[$tie findITerm HI] connect $revision
touch $revision

foreach {spare name} $used {
    set inst [find_inst $spare]
    dict unset kept $inst
    rename_spare $spare $name
}
foreach object [dict keys $kept] {
    $object setDoNotTouch 1
}

# Nets left without pins go
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "net $name has no pins left and goes"
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

proc held_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    lmap shape [wire_shapes $wire] {
        expr {[lindex $shape 0] in $::held_layers ? $shape : [continue]}
    }
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "touched net $name is special"
    }
    if {[llength [held_shapes $net]]} {
        error "touched net $name has wire on met4 or above"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "touched nets: [dict size $touched]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every other routed net is special for the route, with its shapes as
# special wires, which the router leaves alone
proc hold_others {skip} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
            continue
        }
        lappend held [$net getName]
    }
    hold_trunk_wires $held
}

# The global router wants every pin under its top layer, the macro pins on
# met4 too, so the range of the touched nets is set net by net
proc route_range {names} {
    set nets [lmap name $names { sta::db_to_sta_net [[ord::get_db_block] findNet $name] }]
    set_net_routing -layers $::signal_layers $nets
}

set ::trunk_shapes [dict create]
hold_others $touched

set_routing_layers -signal met1-met4 -clock met1-met4
route_range [dict keys $touched]
global_route -guide_file $::env(OUT_DB).guide \
    -congestion_report_file $::env(REPORT_DIR)/sqi_alarm_congestion.rpt
route_signals sqi_alarm
release_trunk_wires

# ----------------------------------------------------------------------------
# Check with every wire ordinary
# ----------------------------------------------------------------------------

# The router holds special wires to a simpler spacing rule than ordinary
# ones, so the layout is checked again with every wire ordinary. A touched
# net in a violation is routed again, with its neighbours when they lie under
# met4, and every other net held as before.
proc violation_nets {report} {
    set nets [dict create]
    set spots {}
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            incr count
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> x1 y1 x2 y2 layer]} {
            lappend spots [list $layer $x1 $y1 $x2 $y2]
        }
    }
    close $file
    list $count [dict keys $nets] $spots
}

# The router keeps to the spacing of a held special wire by a simpler rule
# than of an ordinary one. Where a touched net came too close to a held one,
# the spot is blocked on its layer for the next route.
proc block_spots {spots} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set margin 0.5
    set blockages {}
    foreach spot $spots {
        lassign $spot layer x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
            [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
    }
    return $blockages
}

set rerouted [dict create]
for {set round 1} {1} {incr round} {
    set report $::env(REPORT_DIR)/sqi_alarm_check_$round.rpt
    drt::check_drc -output_file $report
    lassign [violation_nets $report] count nets spots
    puts "check $round: $count violations on [llength $nets] nets"
    if {$count == 0} {
        break
    }
    if {$round > 3} {
        error "$count violations left after three repairs"
    }
    set again [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "violation on unknown net $name"
        }
        if {[dict exists $touched $name]} {
            dict set again $name 1
        } elseif {![$net isSpecial] && [llength [held_shapes $net]] == 0} {
            dict set again $name 1
            dict set rerouted $name 1
        }
    }
    if {[dict size $again] == 0} {
        error "violations only between nets on met4 or above"
    }
    foreach name [dict keys $again] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    hold_others $again
    set blockages [block_spots $spots]
    set_routing_layers -signal met1-met4 -clock met1-met4
    route_range [dict keys $again]
    global_route -guide_file $::env(OUT_DB).guide
    route_signals sqi_alarm_repair_$round
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    release_trunk_wires
}

# ----------------------------------------------------------------------------
# Antennas and the held layers
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(REPORT_DIR)/sqi_alarm_antenna.rpt]
puts "antenna violations after the change: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations left"
}

foreach name [concat [dict keys $touched] [dict keys $rerouted]] {
    if {[llength [held_shapes [$block findNet $name]]]} {
        error "net $name was routed on met4 or above"
    }
}

set file [open $::env(OUT_DB).used w]
foreach {spare name} $used {
    puts $file "$spare $name"
}
close $file

set file [open $::env(OUT_DB).nets w]
foreach name [lsort [concat [dict keys $touched] [dict keys $rerouted]]] {
    puts $file $name
}
close $file

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
