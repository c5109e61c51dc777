# ============================================================================
# global_route.tcl   Global routing and repair on the routes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_clock_tree $repair_corners
set ::clock_tree_built 1
load_constraints
hold_scan_enable
load_shift_mode

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_to 8_timing_before_repair.rpt {
    report_tns -max
    report_wns -max
    report_tns -min
    report_wns -min
}

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental
bar_delay_cells
free_scan_enable
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_after_repair.rpt
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, and its libraries hold no
# diode, so a finding here stops the flow rather than being repaired
set antennas [check_antennas -report_file $report_dir/8_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations on the global routes"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_to 8_timing.rpt {
    report_scene_timing
}

free_scan_enable
report_to 8_design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
}

save_stage 8_global_route
