# ============================================================================
# common.tcl   Loading and saving shared by the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc liberty_files {corner} {
    global flavours liberty_groups liberty_dir macro_masters
    set files {}
    foreach flavour $flavours {
        foreach group $liberty_groups {
            set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group ${flavour}VT $corner Liberty file, found [llength $found]"
            }
            lappend files [lindex $found 0]
        }
    }

    # The SRAMs have a typical view only, used at every corner
    foreach macro $macro_masters {
        lappend files $liberty_dir/$macro.lib
    }
    return $files
}

# Each corner reads its own set of libraries, and its scene takes the
# corner's name
proc read_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach {pattern reason} $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------

proc load_stage {name {corners ""}} {
    global build_dir platform_dir timing_corner min_layer max_layer
    if {$corners eq ""} {
        set corners $timing_corner
    }
    read_libraries $corners
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer
}

# The functional constraints go into a mode of their own name. The first
# mode named takes the unnamed one's place and drops its constraints, which
# would be these if the shift mode were named first.
proc load_constraints {} {
    global scan_enable
    set_mode func
    read_sdc $::env(FUNC_SDC)

    # scan_en has no setup check against the core period here. Sign-off holds
    # it low in the functional mode and times it in the shift mode against a
    # 10 ns clock, so repair builds no timing tree for it. Hold stays timed.
    set_false_path -setup -from [get_ports $scan_enable]
    apply_dont_use
}

# Sign-off holds scan_en at a constant in every mode, so it never switches
# within a cycle of either clock. From the clock tree on it is held low, as
# in the functional mode, because timed as a free input against the core
# period its network would draw repair and take time from real paths.
proc hold_scan_enable {} {
    global scan_enable
    set_case_analysis 0 [get_ports $scan_enable]
}

# The timer checks no slew on a constant net, so the scan enable tree is
# freed while design rules are repaired or reported
proc free_scan_enable {} {
    global scan_enable
    unset_case_analysis [get_ports $scan_enable]
}

# Delay cells serve hold repair alone. As buffers for slew or setup they
# are weak drivers: on the scan enable tree they gave slews of 630 ps.
proc bar_delay_cells {} {
    global delay_cells
    set_dont_use [get_lib_cells */$delay_cells]
}

proc free_delay_cells {} {
    global delay_cells
    unset_dont_use [get_lib_cells */$delay_cells]
}

# Scan shift mode beside the functional one, for hold. In that mode
# rst_core_n reaches the logic and the reset capture stages with a hold
# budget, which the functional mode waives. Its scenes come before its
# constraints, so that the port budgets find the tree's arrivals.
proc load_shift_mode {corners} {
    set_mode shift
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach corner $corners {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty [liberty_files $corner]
        }
    }
    read_sdc $::env(SHIFT_SDC)
    set_mode func
}

# Sign-off times each corner in a session of its own, where the port
# budgets take their reference register from that corner's tree. With
# several corners in one session that register is chosen for all of them
# at once, and at FF it stood 19 ps from the one that sign-off takes, so
# hold on the ports was repaired against the wrong edge. From the tree on,
# a stage saves its work and reloads it at the next corner instead.
#
# The wires' parasitics come before the constraints, so that the port
# budgets take their reference register from the tree as the wires delay
# it. The ports' loads reach the wire models only when the parasitics are
# read again after the constraints, by the second script if one is given.
proc load_corner {name corner parasitics {again ""}} {
    load_stage $name $corner
    set ::clock_tree_built 1
    set ::loaded_corner $corner
    uplevel #0 $parasitics
    load_constraints
    hold_scan_enable
    load_shift_mode $corner
    uplevel #0 [expr {$again eq "" ? $parasitics : $again}]
}

proc switch_corner {corner parasitics} {
    global build_dir
    write_db $build_dir/corner_switch.odb
    ord::clear
    load_corner corner_switch $corner $parasitics
    file delete $build_dir/corner_switch.odb
}

# Timing of the session's one corner in both modes
proc report_scene_timing {} {
    report_tns -max
    report_wns -max
    report_tns -min
    report_wns -min
    foreach scene [sta::scenes] {
        set mode [expr {[string match shift_* [$scene name]] ? "shift" : "func"}]
        puts "\n==== Setup at $::loaded_corner, $mode mode\n"
        report_checks -path_delay max -scenes [$scene name] -group_path_count 3 -format end
        puts "\n==== Hold at $::loaded_corner, $mode mode\n"
        report_checks -path_delay min -scenes [$scene name] -group_path_count 3 -format end
    }
}

# Timing of a saved stage in one session for each corner, as sign-off
# times them. Each extracts the wires again before the constraints: with
# the parasitics read from the file there instead, a scan input's reference
# register read 9 ps later at FF, and its hold 9 ps better, than in an
# extracted session. The report opens with the worst figure of each kind
# over all corners, followed by each corner's summary and worst ends. A
# design report, when named, is written at the setup corner.
proc report_corner_timing {stage spef timing_report {design_report ""}} {
    global report_corners setup_corner report_dir
    set worst {}
    set sections {}
    foreach corner $report_corners {
        ord::clear
        load_corner $stage $corner {
            extract_parasitics -ext_model_file $extraction_rules
        } [list apply {{spef} {
            foreach scene [sta::scenes] {
                read_spef -corner [$scene name] $spef
            }
        }} $spef]
        with_output_to_variable section report_scene_timing
        append sections $section
        foreach {kind side} {tns max wns max tns min wns min} {
            if {![regexp -line "^$kind $side (\\S+)" $section -> value]} {
                error "no $kind $side figure at $corner"
            }
            if {![dict exists $worst "$kind $side"] || $value < [dict get $worst "$kind $side"]} {
                dict set worst "$kind $side" $value
            }
        }
        if {$corner eq $setup_corner && $design_report ne ""} {
            report_to $design_report {
                report_design_area
                report_electrical
            }
        }
    }
    set channel [open $report_dir/$timing_report w]
    dict for {key value} $worst {
        puts $channel "$key $value"
    }
    puts $channel $sections
    close $channel
}

# ----------------------------------------------------------------------------
# Violations left by the router
# ----------------------------------------------------------------------------

# Only the given cells move. The others are locked for the legalizer and
# placed again after it.
proc legalize {moving} {
    set free [dict create]
    foreach inst $moving {
        dict set free $inst 1
    }
    foreach inst [[block] getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc unroute {insts} {
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
    }
    return $count
}

# Violations in the router's report, and the signal nets that they name or
# that have a pin within 1 um of one
proc route_violations {drc_report} {
    set violations 0
    set nets {}
    set boxes {}
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[string match "srcs:*" $line]} {
            foreach word [lrange [split $line] 1 end] {
                if {[regexp {^net:(.+)$} $word -> net_name] && $net_name ni {VDD VSS}} {
                    lappend nets [string map {\\ {}} $net_name]
                }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $channel

    set units [[block] getDbUnitsPerMicron]
    set owners {}
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
        set near [expr {$units / 5}]
        foreach net_name $nets {
            foreach iterm [[[block] findNet $net_name] getITerms] {
                set pin [$iterm getBBox]
                set inst [$iterm getInst]
                if {[$pin xMax] >= $x0 - $near && [$pin xMin] <= $x1 + $near &&
                    [$pin yMax] >= $y0 - $near && [$pin yMin] <= $y1 + $near &&
                    [$inst getPlacementStatus] eq "PLACED"} {
                    lappend owners $inst
                }
            }
        }
    }
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
        set grow $units
        foreach inst [[block] getInsts] {
            set cell [$inst getBBox]
            if {[$cell xMax] < $x0 - $grow || [$cell xMin] > $x1 + $grow ||
                [$cell yMax] < $y0 - $grow || [$cell yMin] > $y1 + $grow} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isSpecial]} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    return [list $violations [lsort -unique $nets] [lsort -unique $owners]]
}

# Where a route leaves violations, the cells whose pins the named nets reach
# at a violation are legalized again with a site of room on each side, the
# wires of the nets around them are removed, and the route is run again, up
# to twice. Returns the violations left. One base left two end-of-line
# faults on M2 between the pin of a cell and the abutting flip-flop, which
# no route of the nets around them cleared without the move.
proc clear_route_violations {name drc_report} {
    global report_dir min_layer max_layer
    for {set retry 1} {1} {incr retry} {
        lassign [route_violations $drc_report] violations nets owners
        if {$violations == 0 || $retry > 2 || ![llength $nets]} {
            return $violations
        }

        global_route -start_incremental
        if {[llength $owners]} {
            set_placement_padding -instances $owners -left 1 -right 1
            legalize $owners
            set_placement_padding -instances $owners -left 0 -right 0
            unroute $owners
            foreach inst $owners {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                        lappend nets [$net getName]
                    }
                }
            }
            set nets [lsort -unique $nets]
        }
        foreach net_name $nets {
            set net [[block] findNet $net_name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        }
        puts "Route: $violations violations, [llength $owners] cells at them legalized with room\
            ([lmap inst $owners { $inst getName }]), wires of [llength $nets] nets removed"
        global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion_$retry.rpt
        global_connect
        detailed_route \
            -output_drc           $drc_report \
            -bottom_routing_layer $min_layer \
            -top_routing_layer    $max_layer \
            -verbose              1
    }
}

# A repair on the routed design: the script's new and resized cells are
# legalized with every other cell held in place, and only the nets on them
# are routed again. Returns the count of changed cells.
proc repair_routed {name script} {
    global report_dir min_layer max_layer fill_cells
    set masters [dict create]
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    uplevel 1 $script

    set changed {}
    set added   0
    foreach inst [[block] getInsts] {
        set cell [$inst getName]
        if {[dict exists $masters $cell] && [dict get $masters $cell] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
            if {![dict exists $masters $cell]} {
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

    global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt
    global_connect
    detailed_route \
        -output_drc           $report_dir/${name}_route_drc.rpt \
        -bottom_routing_layer $min_layer \
        -top_routing_layer    $max_layer \
        -verbose              1
    puts "ECO: [clear_route_violations $name $report_dir/${name}_route_drc.rpt] router violations left"

    set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
    puts "ECO: $antennas antenna violations"
    if {$antennas > 0} {
        error "$antennas antenna violations after the ECO"
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    return [llength $changed]
}

# Slew, capacitance and fanout. Sign-off checks the scan enable network in
# both modes, although each holds it constant, so it is released here.
proc report_electrical {} {
    free_scan_enable
    report_check_types -max_slew -max_capacitance -max_fanout
    hold_scan_enable
}

# Global route overflow from the gcell grid: every gcell and signal layer
# whose routes use more tracks than it has. Prints a line for each layer and
# returns the count.
proc report_overflow {} {
    global min_layer max_layer
    set grid [[block] getGCellGrid]
    if {$grid eq "NULL"} {
        error "the design has no global route"
    }
    set tech    [[ord::get_db] getTech]
    set lowest  [[$tech findLayer $min_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_layer] getRoutingLevel]
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    set total   0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
            continue
        }
        set gcells 0
        set tracks 0
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
                if {$excess > 0} {
                    incr gcells
                    set tracks [expr {$tracks + $excess}]
                }
            }
        }
        puts [format "Overflow on %-3s %5d gcells, %5.0f tracks" [$layer getName] $gcells $tracks]
        incr total $gcells
    }
    puts "Overflow: $total gcells over capacity"
    return $total
}

proc save_stage {name} {
    global build_dir
    write_db  $build_dir/$name.odb.partial
    write_def $build_dir/$name.def
    file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Units and queries
# ----------------------------------------------------------------------------

proc block {} {
    return [ord::get_db_block]
}

proc to_dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_nearest {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Core of a die with the set aspect whose core, inside the margin, holds
# the given area at the target utilization, snapped to rows and sites
proc derived_core {area} {
    global utilization aspect_ratio core_margin row_height site_width
    set target [expr {$area / $utilization}]
    set a $aspect_ratio
    set m $core_margin
    set die_height  [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)**2 - 4*$a*(4*$m*$m - $target))) / (2*$a)}]
    set core_height [snap_nearest [expr {$die_height - 2*$m}] $row_height]
    set die_height  [expr {$core_height + 2*$m}]
    set core_width  [snap_nearest [expr {$a*$die_height - 2*$m}] $site_width]
    return [list $core_width $core_height]
}

proc instances_of {master pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc report_to {file script} {
    global report_dir
    tee -file $report_dir/$file [list uplevel #0 $script]
}
