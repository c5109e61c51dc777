# ============================================================================
# power_grid.tcl   Supply grid from the rails to the M9 pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The grid is judged at the typical corner, which the drop limit names
load_stage 1_floorplan $power_corner

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

proc add_straps {grid layer strap} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

proc connect_layers {grid lower upper} {
    global pdn_cut_pitch
    if {[dict exists $pdn_cut_pitch [list $lower $upper]]} {
        add_pdn_connect -grid $grid -layers [list $lower $upper] \
            -cut_pitch [dict get $pdn_cut_pitch [list $lower $upper]]
    } else {
        add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict for {layer strap} $pdn_straps {
    add_straps core $layer $strap
}
add_straps core M6 $keepout_m6_strap

connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# M5 straps over each SRAM reach its M4 supply pins and meet the core M6.
# The grid's halo is half the row cut, so that the core straps still cross
# the last rail beside the macro.
set grid_halo_x [expr {$macro_halo / 2}]
set grid_halo_y [expr {$macro_halo_y / 2}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y]
add_straps macros M5 $pdn_macro_strap
connect_layers macros M4 M5
connect_layers macros M5 M6

# ----------------------------------------------------------------------------
# Keep-out straps
# ----------------------------------------------------------------------------

# The grid generator cuts straps at blockages, as it does the M7 straps at
# the keep-out. Temporary M6 blockages over the second pair's track bands
# outside the reach leave that pair under the keep-out only.
set tech     [[ord::get_db] getTech]
set m6       [$tech findLayer M6]
set core     [[block] getCoreArea]
set keepout  {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $keepout_layer} {
        set keepout [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
    }
}
if {$keepout eq ""} {
    error "no $keepout_layer keep-out in the floorplan"
}
set reach_x0 [expr {[lindex $keepout 0] - $keepout_m6_reach}]
set reach_x1 [expr {[lindex $keepout 1] + $keepout_m6_reach}]

set band_height [expr {2*[dict get $keepout_m6_strap width] + [dict get $keepout_m6_strap spacing]}]
set temporary {}
set y [expr {[to_microns [$core yMin]] + [dict get $keepout_m6_strap offset]}]
while {$y < [to_microns [$core yMax]]} {
    set y0 [to_dbu [expr {$y - 0.1}]]
    set y1 [to_dbu [expr {$y + $band_height + 0.1}]]
    lappend temporary [odb::dbObstruction_create [block] $m6 [$core xMin] $y0 [to_dbu $reach_x0] $y1]
    lappend temporary [odb::dbObstruction_create [block] $m6 [to_dbu $reach_x1] $y0 [$core xMax] $y1]
    set y [expr {$y + [dict get $keepout_m6_strap pitch]}]
}

pdngen

foreach obstruction $temporary {
    odb::dbObstruction_destroy $obstruction
}

save_stage 2_power_grid

# ----------------------------------------------------------------------------
# IR estimate
# ----------------------------------------------------------------------------

# Cells get a quick legal placement for the estimate only; the saved
# database leaves them unplaced
load_constraints
global_placement -density $place_density
detailed_placement

set_power_activity -input -activity $cell_activity
set sram_count 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}]
        incr sram_count
    }
}
dict for {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
report_to 2_power.rpt {
    report_power
}

# Sources at the M9 pins, as the parent grid feeds them
proc write_sources {net volts file} {
    global source_step pdn_pin_layer
    set channel [open $file w]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pdn_pin_layer} {
                    continue
                }
                set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set width [to_microns [$box getDX]]
                for {set y [expr {[to_microns [$box yMin]] + $source_step/2}]} {$y < [to_microns [$box yMax]]} {set y [expr {$y + $source_step}]} {
                    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                }
            }
        }
    }
    close $channel
}

# Place of the largest drop, from the voltage of each cell pin
proc worst_point {file volts} {
    set channel [open $file r]
    gets $channel
    set worst {0 0 0}
    while {[gets $channel line] >= 0} {
        lassign [lrange [split $line ,] end-2 end] x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $x $y]
        }
    }
    close $channel
    return [lrange $worst 1 2]
}

set drops {}
set places {}
foreach {net volts} [list $power_net $supply_volts $ground_net 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    write_sources [[block] findNet $net] $volts $report_dir/2_$net.sources
    tee -variable analysis [list analyze_power_grid -net $net -vsrc $report_dir/2_$net.sources \
        -voltage_file $report_dir/2_$net.voltage.csv]
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $analysis -> drop]} {
        error "no worst-case drop in the analysis of $net"
    }
    dict set drops $net $drop
    dict set places $net [worst_point $report_dir/2_$net.voltage.csv $volts]
}

set estimate [open $report_dir/2_ir_estimate.rpt w]
foreach channel [list stdout $estimate] {
    puts $channel [format "IR estimate at the floorplan, %.2f V, %d SRAMs at %.1f mW, cell activity %.2f" \
        $supply_volts $sram_count $sram_power_mw $cell_activity]
    dict for {net drop} $drops {
        lassign [dict get $places $net] x y
        set zone [expr {$x >= [lindex $keepout 0] && $x <= [lindex $keepout 1] ? "under the keep-out" : "outside the keep-out"}]
        puts $channel [format "  %-4s worst drop %6.2f mV  %5.2f%% of supply (limit %.1f%%) at %.1f %.1f um, %s" \
            $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_volts}] $ir_limit_pct $x $y $zone]
    }
}
close $estimate
