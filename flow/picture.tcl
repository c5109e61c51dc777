# ============================================================================
# picture.tcl   Layout picture of a stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Nets and the supply grid hide the floorplan at this size, so cells,
# macros, pins and blockages are drawn. A routed picture shows the signal
# and clock wires over them, the supply grid still hidden.
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
set width  [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width \
    -display_option [list Nets/Signal $routes] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Clock $routes] \
    $::env(PICTURE_PNG)
