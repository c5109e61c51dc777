# ============================================================================
# global_route.tcl   Global routing and repair on the routes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

proc routing_layers {} {
    global min_layer max_layer clock_min_layer route_adjustment
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
}

# The constraints come before the first global route, so its timing-driven
# nets follow the tree's clocks
load_corner 7_clock_tree $setup_corner {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# Repair on the routes may change the tree as well, so the port registers
# are reported against the same limit as after the tree. The clock wires'
# estimate on the global routes read the scan chain ends in the middle of
# the MAC array 10 ps later than after the tree, so a register over the
# limit here is reported and judged on the extracted design by sign-off.
proc report_corner {} {
    set corner $::loaded_corner
    estimate_parasitics -global_routing
    report_to 8_port_clock_$corner.rpt {
        set ::port_over [report_port_registers [port_register_groups]]
    }
    if {$::port_over} {
        puts "Global route: $::port_over port register clock arrivals beyond the limit at $corner, see 8_port_clock_$corner.rpt"
    }
    report_to 8_timing_$corner.rpt {
        report_scene_timing
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

routing_layers
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
report_to 8_overflow_first.rpt {
    report_overflow
}

estimate_parasitics -global_routing
report_to 8_timing_before_repair.rpt {
    report_tns -max
    report_wns -max
    report_tns -min
    report_wns -min
}

# ----------------------------------------------------------------------------
# Repair at the slow corner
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

report_corner

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

switch_corner $fast_corner {
    routing_layers
    estimate_parasitics -global_routing
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_after_hold.rpt
global_connect
check_placement -verbose

report_corner

# ----------------------------------------------------------------------------
# Slews at the slow corner
# ----------------------------------------------------------------------------

# The fast corner's session checks its slews alone, and there hold repair
# leaves delay cells that drive long nets. At SS one such cell reached a
# load 81 um away at 297 ps. Each delay cell whose loads see more than the
# repair target at SS gets a buffer behind it, which keeps the cell's delay
# for hold and drives the net from the cell's place. Slews and loads are
# then repaired once more at SS.
switch_corner $setup_corner {
    routing_layers
    estimate_parasitics -global_routing
}
global_route -start_incremental
free_scan_enable
set slew_target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
set split 0
foreach cell [get_cells -quiet -filter "ref_name =~ $delay_cells"] {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $slew_target} {
        incr split
        insert_buffer -buffer_cell $slew_buffer -net $net -buffer_name slew_split_$split -net_name slew_split_$split
    }
}
puts "Global route: $split delay cells over the slew target at $setup_corner buffered"
bar_delay_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_scan_enable

# The fast corner's hold repair sees no setup at SS, and it put five delay
# cells on a peak unit compare path that then missed by 20 ps. Setup is
# repaired once more with every delay cell held in place, so that hold keeps
# what it was given.
set delay_instances [get_cells -quiet -filter "ref_name =~ $delay_cells"]
set_dont_touch $delay_instances
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $delay_instances
free_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_final.rpt
global_connect
check_placement -verbose

# The repairs add a few thousand cells, mostly hold buffers on the scan
# paths, and the incremental routes keep the earlier routes' choices around
# them. Where they leave overflow, every net is routed again, with the full
# 100 rounds against congestion, up to three times. Two gcells beside a map
# RAM's pins stayed one track over after one such route, and cleared in
# another of the same design.
for {set round 1} {$round <= 3 && [report_overflow] > 0} {incr round} {
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/8_congestion_rerouted.rpt -verbose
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
report_to 8_timing_final.rpt {
    report_scene_timing
}
report_to 8_design.rpt {
    report_design_area
    report_electrical
}
report_to 8_overflow.rpt {
    report_overflow
}

save_stage 8_global_route
