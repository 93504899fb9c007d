# ============================================================================
# scan_swap.tcl
# Replaces every flip-flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Each sky130_fd_sc_hd__df* cell has a twin sdf* of the same size and pins,
# plus SCD and SCE. The old instance is removed and the twin takes its name
# and nets, because the masters differ in their pin lists.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $master_name -> kind]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan flops: $swapped"

write_db  $::env(OUT_DB).odb
write_def $::env(OUT_DB).def
