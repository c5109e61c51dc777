# ============================================================================
# repair.tcl   Threshold ECO, stages 15 to 17: repair where the change reaches
# ============================================================================
#
# Extracts the routed layout and times it at SS and FF in both modes. Only
# the new cells, the start cells on their nets and the inputs of the
# registers that share a clock net with a new register may change: every
# other cell and net, and every flip-flop of the start, is held by
# dont_touch during the repair, so that slew,
# load, setup and hold are repaired on the paths that the change reaches
# and nowhere else. Cells that the repair adds or resizes are legalized
# with the others locked, and the wires of their nets are removed for the
# held route that follows. The later rounds repair only if setup, hold,
# slew or load still misses.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE_NAME)
set repair_corners {SS FF}
read_libraries $repair_corners
read_db $::env(STAGE_IN)
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set ::clock_tree_built 1
set banned_cells [read_banned_cells]

# Setup keeps 5 ps in hand on the routed layout, hold the ECO margin, at
# the ends under it only. The start's own worst end at SS, the tap RAM
# clock gate's enable, reads +6.4 ps in the flow and lies out of reach: with
# 10 ps in hand, a repair chased it with 94 buffers and 191 resized cells.
set thr_setup_margin 5

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# As in the kit ECO: parasitics, then the constraints, whose port budgets
# follow the tree's extracted arrivals, then the parasitics again for the
# port loads. The shift mode is loaded beside the functional one, so that
# the new scan paths get their hold repair.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/${stage}_start.spef
read_parasitics $repair_corners $build_dir/${stage}_start.spef
load_constraints
set_dont_use [get_lib_cells -quiet [lmap name $banned_cells { string cat */ $name }]]
hold_scan_enable
load_shift_mode $repair_corners

proc read_scene_parasitics {file} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $file
    }
}
read_scene_parasitics $build_dir/${stage}_start.spef

proc report_eco_timing {} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%-10s worst setup slack %7.1f ps, worst hold slack %7.1f ps" $name \
                  [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    foreach scene [sta::scenes] {
        puts "\n==== Setup at [$scene name]\n"
        report_checks -path_delay max -scenes [$scene name] -group_path_count 3 -format end
        puts "\n==== Hold at [$scene name]\n"
        report_checks -path_delay min -scenes [$scene name] -group_path_count 3 -format end
    }
}

proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [worst_slack -max -scene [$scene name]])}]
        set hold [expr {min($hold, [worst_slack -min -scene [$scene name]])}]
    }
    return [list $setup $hold]
}

report_to ${stage}_timing_before.rpt {
    report_eco_timing
    report_electrical
}

# ----------------------------------------------------------------------------
# Reach of the change
# ----------------------------------------------------------------------------

# The cells that the patch and the earlier repairs added or resized
set patch_added [dict create]
foreach file $::env(PATCH_ADDED) {
    foreach line [read_list $file] {
        dict set patch_added [lindex $line 0] 1
    }
}
set start_state [cell_state]

# The new cells of the patch and of the repair, every cell on a net of
# theirs, and the data and scan inputs of the registers on the clock nets
# of new registers, which see another clock arrival. Clock nets and their
# cells stay out.
proc reach {} {
    global patch_added start_state
    set new {}
    foreach inst [[block] getInsts] {
        if {[dict exists $patch_added [$inst getName]] || ![dict exists $start_state [$inst getName]]} {
            lappend new $inst
        }
    }
    set cells [dict create]
    set nets [dict create]
    foreach inst $new {
        dict set cells $inst 1
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
                continue
            }
            dict set nets $net 1
            foreach other [$net getITerms] {
                dict set cells [$other getInst] 1
            }
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        foreach sink [[$clock getNet] getITerms] {
            set register [$sink getInst]
            if {![[$register getMaster] isSequential]} {
                continue
            }
            foreach pin {D SI} {
                set input [$register findITerm $pin]
                if {$input eq "NULL" || [signal_net $input] eq ""} {
                    continue
                }
                set net [$input getNet]
                dict set nets $net 1
                foreach other [$net getITerms] {
                    dict set cells [$other getInst] 1
                }
            }
        }
    }
    return [list $cells $nets]
}

# Everything out of reach is held for the repair, and released after it
proc hold_out_of_reach {} {
    global held_cells held_nets eco_start
    lassign [reach] cells nets
    set held_cells {}
    set held_nets {}
    foreach inst [[block] getInsts] {
        if {(![dict exists $cells $inst] || [start_register $inst $eco_start]) && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    foreach net [[block] getNets] {
        if {![dict exists $nets $net] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "Threshold ECO: repair reaches [dict size $cells] cells and [dict size $nets] nets;\
        [llength $held_cells] cells and [llength $held_nets] nets held"
}

proc repair_setup {} {
    global thr_setup_margin
    repair_timing -setup -setup_margin $thr_setup_margin -skip_buffering
    if {[lindex [worst_slacks] 0] < 0} {
        repair_timing -setup -setup_margin $thr_setup_margin
    }
}

proc release_held {} {
    global held_cells held_nets
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Setup is repaired before slew and load: with the slews repaired first,
# the repair set the new compare paths, 1.3 ns late, apart as out of reach
# and left them at -0.71 ns. Repair settings of the tool, where it has
# them, come from THR_REPAIR_CONFIG.
# Only the first round takes them: a later one, at the same price, added
# 240 buffers and resized 210 cells for 10 ends within 26 ps
set repair_config [expr {[info exists ::env(THR_REPAIR_CONFIG)] ? $::env(THR_REPAIR_CONFIG) : ""}]
if {$repair_config ne "" && ![info exists ::env(REPAIR_IF_MISSED)]} {
    set_opt_config {*}$repair_config
}
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

set before [cell_state]
set eco_start [dict create]
foreach line [read_list $::env(START_CELLS)] {
    dict set eco_start [lindex $line 0] [lrange $line 1 end]
}
lassign [worst_slacks] setup hold
free_scan_enable
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
hold_scan_enable
puts [format "Threshold ECO: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d load violations" \
    $setup $hold $slews $loads]
set changed {}
set restored {}
set swapped {}
# A later round repairs when setup misses, or hold has less than 3 ps in
# hand, or a slew or load misses
if {[info exists ::env(REPAIR_IF_MISSED)] && $setup >= 0 && $hold >= 3 && $slews == 0 && $loads == 0} {
    puts "Threshold ECO: setup, hold, slew and load met, nothing repaired"
} else {
    hold_out_of_reach
    remove_fillers

    # Setup by sizing alone first: with buffers allowed, a step that took
    # the worst end from -1 to +7 ps added 228 buffers and resized 199
    # cells. Buffers come in only where sizing leaves setup missed.
    bar_delay_cells
    repair_setup
    free_scan_enable
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    hold_scan_enable

    # After the slew repair, setup is repaired again only where it misses.
    # On the base with spare cells, chasing the margin on one end at +1.4 ps
    # resized 326 cells.
    if {[lindex [worst_slacks] 0] < 0} {
        repair_setup
    }
    free_delay_cells

    report_to ${stage}_hold_ends.rpt {
        foreach scene [sta::scenes] {
            puts "\n==== Hold ends under $eco_hold_margin ps at [$scene name]\n"
            report_checks -path_delay min -scenes [$scene name] -slack_max $eco_hold_margin \
                -group_path_count 1000 -endpoint_path_count 1 -format end
        }
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
    release_held

    # A start cell that has its start cell again, moved by this repair or
    # resized back after an earlier one, goes back to its start place, and
    # so does a cell that this repair only moved. New and resized cells are
    # legalized around them and their nets routed again.
    foreach inst [[block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set cell [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $eco_start $cell] && [lindex [dict get $eco_start $cell] 0] eq [lindex $now 0]} {
            set home [dict get $eco_start $cell]
        } elseif {[dict exists $before $cell] && [lindex [dict get $before $cell] 0] eq [lindex $now 0]} {
            set home [dict get $before $cell]
        } elseif {[dict exists $before $cell] && [swapped_in_place $inst [dict get $before $cell]]} {
            lappend swapped $inst
            continue
        } else {
            lappend changed $inst
            continue
        }
        if {$home ne $now} {
            lassign $home master location orient
            $inst setOrient $orient
            $inst setLocation {*}$location
            lappend restored $inst
        } elseif {[dict exists $before $cell] && [swapped_in_place $inst [dict get $before $cell]]} {
            # Resized back to its start cell in place, with the same pins
            lappend swapped $inst
        } elseif {[dict exists $before $cell] && [lindex [dict get $before $cell] 0] ne [lindex $now 0]} {
            # Resized back to its start cell in place: its pins differ from
            # the cell that the held wires reach
            lappend restored $inst
        }
    }
    legalize $changed
}
set unrouted [unroute_cells [concat $changed $restored]]
puts "Threshold ECO: [llength $changed] cells added or resized, [llength $swapped] resized in place with the same pins,\
    [llength $restored] moved cells put back, wires of [llength $unrouted] nets removed for the held route"
write_list $build_dir/${stage}_cells.txt [concat \
    [lmap inst $changed { list [$inst getName] [[$inst getMaster] getName] }] \
    [lmap inst $swapped { list [$inst getName] [[$inst getMaster] getName] in_place }]]
check_placement -verbose
save_stage ${stage}_open

report_to ${stage}_design.rpt {
    report_design_area
    report_electrical
}
