# ============================================================================
# common.tcl   Loading, queries and routing shared by the threshold ECO stages
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

# The updated kit: Liberty copies with the barred cells marked, the
# router's layer RC and the extraction rules
set kit_dir          $::env(KIT_DIR)
set liberty_dir      $kit_dir/lib/NLDM
set extraction_rules $kit_dir/rcx_patterns.rules

# The flow's loading procedures take the layer RC from the platform's
# folder, which is the kit's here
set platform_dir     $kit_dir

proc read_banned_cells {} {
    global kit_dir
    set channel [open $kit_dir/banned_cells.txt r]
    set cells [split [string trim [read $channel]] \n]
    close $channel
    return $cells
}

# A stage's database with the updated kit, corners as named
proc load_eco_stage {file corners} {
    global kit_dir min_layer max_layer
    read_libraries $corners
    read_db $file
    source $kit_dir/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer
    set ::clock_tree_built 1
}

proc is_fill {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# Name, master, place and orientation of every cell but fill
proc cell_state {} {
    set state [dict create]
    foreach inst [[block] getInsts] {
        if {![is_fill $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $state
}

# Size, pin shapes and obstructions of a master. Masters that differ only
# in threshold voltage give the same list.
proc master_shapes {master} {
    global master_shapes_of
    set name [$master getName]
    if {[info exists master_shapes_of($name)]} {
        return $master_shapes_of($name)
    }
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [concat [$mterm getName] [box_shape $box]]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shapes [concat OBS [box_shape $box]]
    }
    set master_shapes_of($name) [list [$master getWidth] [$master getHeight] [lsort $shapes]]
    return $master_shapes_of($name)
}

proc box_shape {box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cell given another master with the same shapes at the place and
# orientation of the state {master location orient}: the wires that reach
# its pins still do, so its nets keep them. A clock net routed again whole
# for one sink moves the arrivals of every other sink on its leaf.
proc swapped_in_place {inst state} {
    lassign $state master location orient
    if {$master eq [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        return 0
    }
    set old [[ord::get_db] findMaster $master]
    return [expr {$old ne "NULL" && [master_shapes $old] eq [master_shapes [$inst getMaster]]}]
}

# Flip-flops of the start are held through a repair, so that no clock leaf
# of the start changes its load or its route
proc start_register {inst start} {
    expr {[[$inst getMaster] isSequential] && [dict exists $start [$inst getName]]}
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

# Wires of the given nets are removed, so that the incremental route takes
# them anew. Returns the names of the nets that had wires.
proc unroute_nets {nets} {
    set names {}
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            lappend names [$net getName]
        }
    }
    return $names
}

proc unroute_cells {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net ne ""} {
                lappend nets $net
            }
        }
    }
    return [unroute_nets $nets]
}

# Incremental global route of the changed nets, then detailed route; the
# router must leave no violation and no antenna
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

    set violations 0
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
    puts "Threshold ECO: $violations router violations left"
    if {$violations > 0} {
        error "$violations router violations after $name, see $drc_report"
    }

    set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations after $name"
    }
}

# Nets without wires that have pins to join
proc unrouted_nets {} {
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend found $net
        }
    }
    return $found
}

# Parasitics at both loaded corners, read after the constraints as well,
# so that the port loads reach the wire models
proc read_parasitics {corners file} {
    foreach corner $corners {
        read_spef -corner $corner $file
    }
}

proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

proc read_list {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file r]
    set items [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $items ""]
}
