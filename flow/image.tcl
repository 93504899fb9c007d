# ============================================================================
# image.tcl
# Layout picture from a stage DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)

save_image -width 2400 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Shape\ Types/Pins false} \
    -display_option {Shape\ Types/Pin\ Names false} \
    $::env(OUT_IMAGE)
