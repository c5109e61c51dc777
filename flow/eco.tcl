# ============================================================================
# eco.tcl   Hold repair on the routed design at the fast corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner in this session. With several corners loaded, the port budgets
# took their reference register from the slow corner's tree, 19 ps late at
# FF, so the flow's hold on input ports read 20 ps better than sign-off.
load_stage 9_detail_route $eco_corner
set ::clock_tree_built 1
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_eco_start.spef
load_constraints
hold_scan_enable

# The constraints' port loads reach the reduced wire models only when the
# parasitics are read again. Without that the clock arrivals read 60 ps
# early and hold repair chased misses that the extracted design does not
# have.
read_spef $build_dir/10_eco_start.spef

# The scan paths are timed in the functional mode too, so the shift mode is
# not loaded, and the one corner has no scene name of its own
proc report_eco_timing {} {
    report_tns -max
    report_wns -max
    report_tns -min
    report_wns -min
    puts "\n==== Setup\n"
    report_checks -path_delay max -group_path_count 3 -format end
    puts "\n==== Hold\n"
    report_checks -path_delay min -group_path_count 3 -format end
}

report_to 10_timing_before_eco.rpt {
    report_eco_timing
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Cells present before the repair keep their places, so that only new and
# resized cells move and only their nets are routed again
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# The hold repair of some tools also pads ends that already meet the
# margin: on a design with eight ends under 8 ps it added 1,161 buffers.
# Options that keep it to the ends under the margin come from the tool's
# own settings, where it has them.
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options

set changed {}
set added   0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
        if {![dict exists $masters $name]} {
            incr added
        }
    }
}
puts "ECO: $added new cells, [expr {[llength $changed] - $added}] resized"

detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net on a new or resized cell are routed again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "ECO: wires of $rerouted nets removed for routing again"

global_route -end_incremental -congestion_report_file $report_dir/10_congestion.rpt
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/10_route_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $min_layer \
    -top_routing_layer    $max_layer \
    -verbose              1

set antennas [check_antennas -report_file $report_dir/10_antennas.rpt]
puts "ECO: $antennas antenna violations"
if {$antennas > 0} {
    error "$antennas antenna violations after the ECO"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final design
# ----------------------------------------------------------------------------

save_stage 10_eco

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db      $final_dir/$top_module.odb
write_def     $final_dir/$top_module.def
write_verilog $final_dir/$top_module.v

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules

report_to 10_timing.rpt {
    report_eco_timing
}

report_to 10_design.rpt {
    report_design_area
    report_electrical
}

# Every corner and both modes after the repair, one session a corner, for
# scripts/check_route.tcl. This session's report above is the ECO's corner
# in the functional mode alone.
write_spef $build_dir/10_eco.spef
report_corner_timing 10_eco $build_dir/10_eco.spef 10_timing_corners.rpt
