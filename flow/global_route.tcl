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
# Port registers
# ----------------------------------------------------------------------------

# Repair on the routes may change the tree as well, so the port registers
# are reported against the same limit as after the tree. The clock wires'
# estimate on the global routes read the scan chain ends in the middle of
# the MAC array 10 ps later than after the tree, so a register over the
# limit here is reported and judged on the extracted design by sign-off.
source [file join [file dirname [info script]] port_clocks.tcl]
estimate_parasitics -global_routing
report_to 8_port_clock.rpt {
    set port_over [report_port_registers [port_register_groups]]
}
if {$port_over} {
    puts "Global route: $port_over port register clock arrivals beyond the limit, see 8_port_clock.rpt"
}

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

report_to 8_design.rpt {
    report_design_area
    report_electrical
}

save_stage 8_global_route
