# ============================================================================
# route.tcl   Threshold ECO, stage 14: incremental route of the changed nets
# ============================================================================
#
# The patch stage left the nets whose pins changed without wires. Each of
# them is marked for the incremental global route by taking one pin off
# and putting it back, and the detailed route then routes them among the
# start's wires.

source [file join [file dirname [info script]] common.tcl]

set stage 14_thr_route
load_eco_stage $::env(STAGE_IN) $setup_corner

global_route -start_incremental

set open_nets [unrouted_nets]
foreach net $open_nets {
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
}
puts "Threshold ECO: [llength $open_nets] nets to route"

route_changes $stage

set left [unrouted_nets]
if {[llength $left]} {
    error "[llength $left] nets left without wires, first [[lindex $left 0] getName]"
}

save_stage $stage
