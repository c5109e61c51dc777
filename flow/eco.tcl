# ============================================================================
# eco.tcl   Hold repair on the routed design at the fast corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------

# Detailed routing can lengthen a net well past its global route: one AHB
# net of 142 um routed at 333 ps of slew at SS against the 320 ps limit.
# Slew and load are repaired once more on the extracted wires at the slow
# corner, in a session of its own.
load_stage 9_detail_route $setup_corner
set ::clock_tree_built 1
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/10_eco_slew.spef
load_constraints
read_spef $build_dir/10_eco_slew.spef
bar_delay_cells
report_to 10_design_before_slew.rpt {
    report_electrical
}
free_scan_enable
repair_routed 10_slew {
    repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
}
hold_scan_enable
save_stage 10_eco_slew
ord::clear

# ----------------------------------------------------------------------------
# Hold repair session
# ----------------------------------------------------------------------------

# One corner in this session. With several corners loaded, the port budgets
# took their reference register from the slow corner's tree, 19 ps late at
# FF, so the flow's hold on input ports read 20 ps better than sign-off.
load_stage 10_eco_slew $eco_corner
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

# The hold repair of some tools also pads ends that already meet the
# margin: on a design with eight ends under 8 ps it added 1,161 buffers.
# Options that keep it to the ends under the margin come from the tool's
# own settings, where it has them.
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_routed 10 {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
}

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
