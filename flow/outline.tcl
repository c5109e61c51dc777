# ============================================================================
# outline.tcl   Die outline derived from a synthesized netlist
# ============================================================================

# Run with NETLIST naming the netlist. Macros count by their LEF outline
# and cells by their LEF size, as the floorplan counts them.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_libraries $timing_corner
read_verilog $::env(NETLIST)
link_design $top_module

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

lassign [derived_core [expr {$cell_area + $macro_area}]] core_width core_height
set die_width  [expr {$core_width + 2*$core_margin}]
set die_height [expr {$core_height + 2*$core_margin}]
set core_util  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline of %s" $::env(NETLIST)]
puts [format "  cells          %8d, %.1f um2" $cells $cell_area]
puts [format "  macros         %8.1f um2 (LEF outlines)" $macro_area]
puts [format "  core           %.3f x %.3f um, %.1f um2, %.2f%% used" $core_width $core_height \
    [expr {$core_width * $core_height}] $core_util]
puts [format "  die width      %.1f um (%.3f)" $die_width $die_width]
puts [format "  die height     %.1f um (%.3f)" $die_height $die_height]
puts [format "  die area       %.1f um2" [expr {$die_width * $die_height}]]
puts [format "  frozen_core    {%.3f %.3f}" $core_width $core_height]
