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

proc read_libraries {corner} {
    foreach file [liberty_files $corner] {
        read_liberty $file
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

proc load_stage {name {corner ""}} {
    global build_dir platform_dir timing_corner min_layer max_layer
    if {$corner eq ""} {
        set corner $timing_corner
    }
    read_libraries $corner
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer
}

proc load_constraints {} {
    global port_max_slew
    read_sdc $::env(FUNC_SDC)
    set_max_transition $port_max_slew [all_outputs]
    apply_dont_use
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
