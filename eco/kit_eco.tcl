# ============================================================================
# kit_eco.tcl   Kit update ECO on the frozen routed design
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# The setup step replaces the barred cells and repairs slew, load and setup.
# The hold step, on the routed and extracted result, repairs hold and
# writes the final design. Both load SS and FF, so that hold repair keeps
# the setup slack at SS.
set step  $::env(ECO_STEP)
set stage [dict get {setup 11_kit_setup hold 12_kit_hold} $step]

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

set kit_dir          $::env(KIT_DIR)
set liberty_dir      $kit_dir/lib/NLDM
set extraction_rules $kit_dir/rcx_patterns.rules

set channel [open $kit_dir/banned_cells.txt r]
set banned_cells [split [string trim [read $channel]] \n]
close $channel
if {[llength $banned_cells] == 0} {
    error "no barred cell listed in $kit_dir/banned_cells.txt"
}

# Both steps load SS and FF together, so that hold repair keeps the setup
# slack at SS
set repair_corners {SS FF}
read_libraries $repair_corners
read_db $::env(ECO_START)
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set ::clock_tree_built 1

proc is_fill {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[block] getInsts] {
        if {![is_fill $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $state
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "the kit has no cell $name"
    }
    return $master
}

# Incremental global route of the changed nets, then detailed route
proc route_changes {name} {
    global report_dir min_layer max_layer
    global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt
    global_connect

    set drc_report $report_dir/${name}_route_drc.rpt
    detailed_route \
        -output_drc           $drc_report \
        -bottom_routing_layer $min_layer \
        -top_routing_layer    $max_layer \
        -verbose              1
    set violations [clear_route_violations $name $drc_report]
    puts "Kit ECO: $violations router violations left"
    if {$violations > 0} {
        error "$violations router violations after the kit ECO, see $drc_report"
    }

    set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations after the kit ECO"
    }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# SLVT cells below x1 take their LVT twin, which has the same drive, the
# same footprint and the same pins, so their wires stay. AOI333 and OAI333
# have no allowed twin and become AO333 or OA333 and an inverter of their
# flavour, which are larger and are placed and routed again.
set replaced {}
set split_cells {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ni $banned_cells} {
        continue
    }

    if {[regexp {^(AOI|OAI)333xp33_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
        set gate [find_master [string map {AOI AO OAI OA} $kind]333x1_ASAP7_75t_$flavour]
        set inverter [find_master INVx1_ASAP7_75t_$flavour]
        set output [$inst findITerm Y]
        set net [$output getNet]
        set inner [odb::dbNet_create [block] ${name}_kit_net]
        set added [odb::dbInst_create [block] $inverter ${name}_kit_inv]
        if {![$inst swapMaster $gate]} {
            error "$name could not take [$gate getName]"
        }
        $output disconnect
        $output connect $inner
        [$added findITerm A] connect $inner
        [$added findITerm Y] connect $net
        $added setLocation {*}[$inst getLocation]
        $added setOrient [$inst getOrient]
        $added setPlacementStatus PLACED
        lappend split_cells $inst $added
        continue
    }

    regsub {_SL$} $master _L twin
    set twin_master [find_master $twin]
    if {[$twin_master getWidth] != [[$inst getMaster] getWidth]} {
        error "$twin is not as wide as $master"
    }
    if {![$inst swapMaster $twin_master]} {
        error "$name could not take $twin"
    }
    lappend replaced $inst
}
global_connect
puts "Kit ECO: [llength $replaced] SLVT cells below x1 take their LVT twin"
puts "Kit ECO: [expr {[llength $split_cells] / 2}] AOI333 and OAI333 cells split in two"

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        error "[$inst getName] is still a barred [[$inst getMaster] getName]"
    }
}

# The split cells overlap their neighbours, and extraction refuses shorts
# and open nets, so they are placed and routed before the repair
if {[llength $split_cells] > 0} {
    legalize $split_cells
    puts "Kit ECO: wires of [unroute $split_cells] nets of the split cells removed"
    route_changes ${stage}_split
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_parasitics {file} {
    global repair_corners
    foreach corner $repair_corners {
        read_spef -corner $corner $file
    }
}

# The port budgets take the register nearest the mean clock arrival when
# the constraints are read, so the parasitics are read first. Read before
# them, the reference at FF was 12 ps late and hid a hold miss at scan_in.
# Port loads reach the reduced wire models only when the parasitics are
# read again after the constraints.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/${stage}_start.spef
read_parasitics $build_dir/${stage}_start.spef
load_constraints
set_dont_use [get_lib_cells -quiet [lmap name $banned_cells { string cat */ $name }]]
hold_scan_enable
read_parasitics $build_dir/${stage}_start.spef

# The scan paths are timed in the functional mode too, so the shift mode is
# not loaded
proc report_kit_timing {} {
    global repair_corners
    foreach corner $repair_corners {
        puts [format "%s  worst setup slack %6.1f ps, worst hold slack %6.1f ps" $corner \
                  [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    foreach corner $repair_corners {
        puts "\n==== Setup at $corner\n"
        report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
        puts "\n==== Hold at $corner\n"
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
    }
}

report_to ${stage}_timing_before.rpt {
    report_kit_timing
    report_electrical
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set start_state [cell_state]

if {$step eq "setup"} {
    # Setup keeps 10 ps in hand, because the router's extraction and
    # sign-off's differed by a few picoseconds on the frozen design
    set kit_setup_margin 10
    bar_delay_cells
    free_scan_enable
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    hold_scan_enable
    repair_timing -setup -setup_margin $kit_setup_margin
} else {
    # Only the ends under the margin are repaired. Without the tool's own
    # option for that, the repair also pads ends that meet it, 940 buffers
    # on the 20-lane design.
    set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
    set worst_hold [worst_slack -min]
    if {$worst_hold < $eco_hold_margin} {
        report_to ${stage}_hold_ends.rpt {
            foreach corner $repair_corners {
                puts "\n==== Hold ends under $eco_hold_margin ps at $corner\n"
                report_checks -path_delay min -scenes $corner -slack_max $eco_hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1 -format end
            }
        }
        repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
    } else {
        puts "Kit ECO: worst hold slack [format %.1f $worst_hold] ps, no hold repair"
    }
}

# Cells that the repair left as they were keep their places, and wires of
# every net on a new, resized or split cell are routed again. The repair
# shoves a neighbour aside where it widens a cell, so a cell of the same
# master that it moved goes back to its place, and the legalizer moves the
# wider cell instead.
set changed $split_cells
set restored {}
foreach inst [[block] getInsts] {
    if {[is_fill $inst] || $inst in $split_cells} {
        continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_state $name]} {
        lappend changed $inst
    } elseif {[dict get $start_state $name] ne $now} {
        lassign [dict get $start_state $name] master location orient
        if {$master eq [lindex $now 0]} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            lappend restored $inst
        } else {
            lappend changed $inst
        }
    }
}
puts "Kit ECO: [llength $changed] new, resized or split cells, [llength $restored] moved cells put back"

legalize $changed
puts "Kit ECO: wires of [unroute [concat $changed $restored]] nets removed for routing again"

route_changes $stage

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$step eq "hold"} {
    filler_placement $fill_cells
    global_connect
}
check_placement -verbose
save_stage $stage

if {$step eq "hold"} {
    set final_dir $::env(FINAL_DIR)
    file mkdir $final_dir
    write_db      $final_dir/$top_module.odb
    write_def     $final_dir/$top_module.def
    write_verilog $final_dir/$top_module.v
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
read_parasitics $build_dir/$stage.spef

report_to ${stage}_timing.rpt {
    report_kit_timing
}

report_to ${stage}_design.rpt {
    report_design_area
    report_electrical
}
