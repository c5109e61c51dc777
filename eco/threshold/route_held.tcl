# ============================================================================
# route_held.tcl   Route of the changed nets with every other wire held
# ============================================================================
#
# A scratch session on a stage's database, in which the nets that have no
# wires are routed. The router moves the wires of other nets to make way
# (1,060 nets of the first patch had new wires and the same pins), and
# neither the FIXED wire type nor dont_touch keeps it from that. So each
# net that has wires is first made a special net whose shapes are special
# wires of exactly the same rectangles and vias, which the router takes as
# they stand. Only wires on the lowest layers over the pins of the stage's
# new and moved cells are routed again with the changed nets, so that
# those pins can be reached. The routed nets are then spliced into the
# stage's DEF by eco/threshold/splice.py, and every other wire stays as it
# was.

source [file join [file dirname [info script]] common.tcl]

set name $::env(ROUTE_NAME)

# Wires of other nets are released over the pins of the given cells, on
# these layers and within a margin. At margin 0 the first patch released
# 236 nets (243 with V2 as well); without any, 19 pins of new cells had no
# access. Where violations are left, the held nets that they name are
# released too and the route is tried again, and the margin grows only
# when that names none: the first repair left 2 violations at margins 0
# and 0.05 um, and growing the margin to 0.1 um released 731 nets.
set access_layers {M1 V1 M2}
set access_margins {0 0.05 0.1 0.2}
set attempts 6

# Layers of the routed nets as BOTTOM-TOP, the flow's unless ROUTE_LAYERS
# narrows them; clock nets keep their own bottom layer unless
# ROUTE_CLOCK_LAYERS gives theirs
set route_layers "$min_layer-$max_layer"
if {[info exists ::env(ROUTE_LAYERS)] && $::env(ROUTE_LAYERS) ne ""} {
    set route_layers $::env(ROUTE_LAYERS)
}
lassign [split $route_layers -] route_bottom route_top
set clock_layers "$clock_min_layer-$route_top"
if {[info exists ::env(ROUTE_CLOCK_LAYERS)] && $::env(ROUTE_CLOCK_LAYERS) ne ""} {
    set clock_layers $::env(ROUTE_CLOCK_LAYERS)
}
lassign [split $clock_layers -] clock_bottom clock_top

proc routing_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The wire of a net as special wiring of the same shapes
proc hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set count 0
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

# Pins of the given cells, grown by the margin, in a grid of 5 um squares
proc access_zones {margin} {
    global zone_step
    set zone_step [to_dbu 5.0]
    set grow [to_dbu $margin]
    set zones [dict create]
    foreach line [read_list $::env(ROUTE_CELLS)] {
        set inst [[block] findInst [lindex $line 0]]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[signal_net $iterm] eq ""} {
                continue
            }
            set box [$iterm getBBox]
            set zone [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            for {set gx [expr {[lindex $zone 0] / $zone_step}]} {$gx <= [lindex $zone 2] / $zone_step} {incr gx} {
                for {set gy [expr {[lindex $zone 1] / $zone_step}]} {$gy <= [lindex $zone 3] / $zone_step} {incr gy} {
                    dict lappend zones $gx,$gy $zone
                }
            }
        }
    }
    return $zones
}

proc covers_access {net zones} {
    global access_layers zone_step
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [string map {M1 V1 M2 V2 M3 V3} [[$via getBottomLayer] getName]]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $access_layers} {
            continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set gx [expr {$x0 / $zone_step}]} {$gx <= $x1 / $zone_step} {incr gx} {
            for {set gy [expr {$y0 / $zone_step}]} {$gy <= $y1 / $zone_step} {incr gy} {
                if {![dict exists $zones $gx,$gy]} {
                    continue
                }
                foreach zone [dict get $zones $gx,$gy] {
                    lassign $zone zx0 zy0 zx1 zy1
                    if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router needs the cells' Liberty views: without them it left 15,000
# violations on the same nets
proc held_route {margin extra} {
    global setup_corner kit_dir route_bottom route_top clock_layers clock_top route_adjustment report_dir build_dir name
    read_libraries $setup_corner
    read_db $::env(ROUTE_DB)
    source $kit_dir/setRC.tcl

    set zones [access_zones $margin]
    set held 0
    set shapes 0
    set to_route {}
    set released {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            if {[dict exists $extra [$net getName]] || [covers_access $net $zones]} {
                odb::dbWire_destroy [$net getWire]
                lappend released [$net getName]
                lappend to_route [$net getName]
                continue
            }
            incr shapes [hold_wire $net]
            incr held
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend to_route [$net getName]
        }
    }
    puts "Held route: margin $margin um, $held nets held as special wiring ($shapes shapes),\
        [llength $to_route] nets to route, [llength $released] of them released\
        ([dict size $extra] for violations of an earlier try)"
    write_list $build_dir/${name}_released.txt [lsort $released]
    set ::routed_names [dict create]
    foreach net_name $to_route {
        dict set ::routed_names $net_name 1
    }
    if {![llength $to_route]} {
        return 1
    }

    # As the flow routes: signals on M2 to M7 and clock nets from M4 up, with
    # the flow's share of tracks kept back from the global router
    set_routing_layers -signal $route_bottom-$route_top -clock $clock_layers
    set top [expr {[routing_level $clock_top] > [routing_level $route_top] ? $clock_top : $route_top}]
    set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
    global_route -start_incremental
    foreach net_name $to_route {
        set net [[block] findNet $net_name]
        set iterms [$net getITerms]
        if {[llength $iterms]} {
            # The scratch session writes only DEF, which has no dont_touch
            set iterm [lindex $iterms 0]
            $net setDoNotTouch 0
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

    set drc_report $report_dir/${name}_route_drc.rpt
    if {[catch {
        detailed_route \
            -output_drc           $drc_report \
            -bottom_routing_layer $route_bottom \
            -top_routing_layer    $top \
            -verbose              1
    } message]} {
        puts "Held route: the route stopped at margin $margin um: $message"
        set ::violation_nets {}
        return 0
    }

    # Nets that the violations name, for the next try
    set violations 0
    set ::violation_nets {}
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr violations
        }
        if {[string match "srcs:*" $line]} {
            foreach word [lrange [split $line] 1 end] {
                if {[regexp {^net:(.+)$} $word -> net_name] && $net_name ni {VDD VSS}} {
                    lappend ::violation_nets $net_name
                }
            }
        }
    }
    close $channel
    set left {}
    foreach net_name $to_route {
        if {[[[block] findNet $net_name] getWire] eq "NULL"} {
            lappend left $net_name
        }
    }
    puts "Held route: $violations router violations and [llength $left] nets without wires left at margin $margin um"
    return [expr {$violations == 0 && ![llength $left]}]
}

set done 0
set margin_index 0
set extra [dict create]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set margin [lindex $access_margins $margin_index]
    if {[held_route $margin $extra]} {
        set done 1
        break
    }
    set more 0
    foreach net_name [lsort -unique $::violation_nets] {
        if {![dict exists $::routed_names $net_name] && ![dict exists $extra $net_name]} {
            dict set extra $net_name 1
            incr more
        }
    }
    if {!$more} {
        incr margin_index
        if {$margin_index >= [llength $access_margins]} {
            break
        }
    }
    puts "Held route: try $attempt left violations; $more more held nets released, margin [lindex $access_margins $margin_index] um"
    ord::clear
}
if {!$done} {
    error "the held route did not close in $attempts tries"
}

set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after $name"
}
write_def $::env(ROUTE_OUT)
