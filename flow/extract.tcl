# ============================================================================
# extract.tcl
# Parasitics of the final layout at one corner
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# The technology LEF gives the via layers no resistance, so each cut takes
# the kit's documented value in ohms
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RCX)
write_spef $::env(OUT_SPEF)
