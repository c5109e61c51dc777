# ============================================================================
# detail_route.tcl   Detailed routing, fill and the final design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_global_route $setup_corner

# Detailed routing starts only from a global route without overflow
if {[report_overflow] > 0} {
    error "the global route overflows, so detailed routing is not started"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $report_dir/9_route_drc.rpt
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $min_layer \
    -top_routing_layer    $max_layer \
    -verbose              1
clear_route_violations 9_detail_route $drc_report

# The router writes one entry for each violation that it leaves, and an
# empty file when none is left
set violations 0
set channel [open $drc_report r]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
if {!$violations && [string trim $text] ne ""} {
    error "$drc_report is not empty, but names no violation"
}
puts "Detailed route: $violations violations left"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final design
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches. The ECO stage writes the final design.
save_stage 9_detail_route

# A violation left by the router is judged by scripts/check_route.tcl
# against the open list, so extraction and the reports still run. The
# kit's technology LEF states no antenna rule, as at global route, so an
# antenna finding on the detailed routes stops the flow.
set antennas [check_antennas -report_file $report_dir/9_antennas.rpt]
puts "Detailed route: $antennas antenna violations"
if {$antennas > 0} {
    error "$antennas antenna violations on the detailed routes"
}

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/9_detail_route.spef

# One session for each corner, as sign-off times them
report_corner_timing 9_detail_route $build_dir/9_detail_route.spef 9_timing.rpt 9_design.rpt
