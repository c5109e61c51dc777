# ============================================================================
# global_place.tcl   Global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

load_stage 4_scan_swap
load_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement is kept only where it converges
if {$timing_driven && [catch {global_placement -timing_driven -density $place_density} message]} {
    puts "Global placement: timing-driven run stopped ($message), placing for wire length"
    global_placement -density $place_density
} elseif {!$timing_driven} {
    global_placement -density $place_density
}

# The partial blockages at the macro pin edges have steered the placement.
# They go now, because the legality check counts the fixed end caps and taps
# under them as faults.
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare flip-flops stay out of the chains, with their clock pins tied low.
# A used one is stitched into a chain by metal, beside a chain neighbour.
place_spare_cells

estimate_parasitics -placement
report_to 5_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
}

save_stage 5_global_place
