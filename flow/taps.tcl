# ============================================================================
# taps.tcl   Well taps and supply connections
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_power_grid

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo_y

global_connect

save_stage 3_taps
