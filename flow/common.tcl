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

# With several corners, each corner reads its own set of libraries
proc read_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach file [liberty_files $corners] {
            read_liberty $file
        }
        return
    }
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
    global port_max_slew scan_enable
    set_mode func
    read_sdc $::env(FUNC_SDC)
    set_max_transition $port_max_slew [all_outputs]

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
proc load_shift_mode {{corners ""}} {
    global shift_corners
    if {$corners eq ""} {
        set corners $shift_corners
    }
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [liberty_files $corner]
    }
    read_sdc $::env(SHIFT_SDC)
    set_mode func
}

proc timing_scenes {{corners ""}} {
    global repair_corners shift_corners
    if {$corners eq ""} {
        return [concat $repair_corners [lmap corner $shift_corners { string cat shift_ $corner }]]
    }
    return [concat $corners [lmap corner $corners { string cat shift_ $corner }]]
}

proc report_scene_timing {{corners ""}} {
    report_tns -max
    report_wns -max
    report_tns -min
    report_wns -min
    foreach scene [timing_scenes $corners] {
        puts "\n==== Setup at $scene\n"
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
        puts "\n==== Hold at $scene\n"
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
    }
}

# Slew, capacitance and fanout. Sign-off checks the scan enable network in
# both modes, although each holds it constant, so it is released here.
proc report_electrical {} {
    free_scan_enable
    report_check_types -max_slew -max_capacitance -max_fanout
    hold_scan_enable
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
