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
# and 0.05 um, and growing the margin to 0.1 um released 731 nets. A clock
# net is released only where a violation names it, since the arrivals of
# its sinks move when it is routed again whole.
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

# With ROUTE_HOLD_MACRO_NETS, nets on SRAM pins are held where they only
# pass new cells' pins. The SRAM pins stand at the M4 pitch along the
# macro's edge, and two read data nets released beside a record ECO repair
# shorted there at every margin, as the router could not take those pins
# again between held wires. The threshold ECO needs such nets released.
set hold_macro_nets [expr {[info exists ::env(ROUTE_HOLD_MACRO_NETS)] && $::env(ROUTE_HOLD_MACRO_NETS) eq "1"}]

proc on_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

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

# ----------------------------------------------------------------------------
# Clock spacing
# ----------------------------------------------------------------------------

# A held clock wire is special wiring, from which the router keeps only the
# layer's default spacing, and release 1.2's route put new wires at that
# spacing beside the tree: its extracted capacitance rose 156 fF and its
# sinks arrived up to 24 ps later at SS. So each held clock wire on the
# clock's layers gets a routing obstruction along each long side, one
# default spacing off the wire and as wide as the rule's extra spacing,
# which is the neighbouring track. A new wire then stands at least the
# rule's spacing from the clock wire. The obstructions exist in this
# session only, because splice.py takes only the routed nets.
#
# Clock shapes grown by the extra spacing were tried first: merged with the
# wire they make widths that the layers' width tables forbid, and the route
# did not close. The tree's rule on every routed net was tried next, and
# the router gave it up on 1,243 of 1,462 nets.
proc tree_rule {} {
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
            return [$net getNonDefaultRule]
        }
    }
    error "no clock net carries a non-default rule, so the tree's spacing is unknown"
}

# Default spacing and the rule's extra spacing of each clock layer
proc clock_keepout_layers {} {
    global clock_min_layer max_layer
    set rule [tree_rule]
    set tech [[ord::get_db] getTech]
    set low  [[$tech findLayer $clock_min_layer] getRoutingLevel]
    set high [[$tech findLayer $max_layer] getRoutingLevel]
    set layers [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing] + ([$layer_rule getWidth] - [$layer getWidth]) / 2}]
        if {$extra > 0} {
            dict set layers [$layer getName] [list [$layer getSpacing] $extra]
        }
    }
    return $layers
}

# Obstructions beside the held clock wires. On the layers of the macros'
# pins they keep 1 um off each macro, whose pins the new nets may need.
proc add_clock_keepouts {} {
    set layers [clock_keepout_layers]
    set halo [to_dbu 1.0]
    set macros {}
    set pin_layers [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer ne "NULL"} {
                        dict set pin_layers [$layer getName] 1
                    }
                }
            }
        }
    }
    set count 0
    set nets 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} {
            continue
        }
        incr nets
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {![dict exists $layers [$layer getName]]} {
                    continue
                }
                lassign [dict get $layers [$layer getName]] spacing extra
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$x1 - $x0 >= $y1 - $y0} {
                    set strips [list [list [expr {$x0 - $extra}] [expr {$y1 + $spacing}] [expr {$x1 + $extra}] [expr {$y1 + $spacing + $extra}]] \
                                     [list [expr {$x0 - $extra}] [expr {$y0 - $spacing - $extra}] [expr {$x1 + $extra}] [expr {$y0 - $spacing}]]]
                } else {
                    set strips [list [list [expr {$x1 + $spacing}] [expr {$y0 - $extra}] [expr {$x1 + $spacing + $extra}] [expr {$y1 + $extra}]] \
                                     [list [expr {$x0 - $spacing - $extra}] [expr {$y0 - $extra}] [expr {$x0 - $spacing}] [expr {$y1 + $extra}]]]
                }
                foreach strip $strips {
                    lassign $strip sx0 sy0 sx1 sy1
                    set clear 1
                    foreach macro [expr {[dict exists $pin_layers [$layer getName]] ? $macros : {}}] {
                        lassign $macro mx0 my0 mx1 my1
                        if {$sx0 < $mx1 && $sx1 > $mx0 && $sy0 < $my1 && $sy1 > $my0} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        odb::dbObstruction_create [block] $layer $sx0 $sy0 $sx1 $sy1
                        incr count
                    }
                }
            }
        }
    }
    puts "Held route: $count obstructions beside the wires of $nets held clock nets, on\
        [join [lmap {name values} $layers { format "%s %.3f um" $name [to_microns [lindex $values 1]] }] ", "]"
}

# Rules of the nets to route that carry one, clock nets released over the
# new cells' pins among them, which must stand after the route
proc net_rules {names} {
    set rules [dict create]
    foreach name $names {
        set rule [[[block] findNet $name] getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set rules $name [$rule getName]
        }
    }
    return $rules
}

proc check_net_rules {rules} {
    dict for {name rule} $rules {
        set now [[[block] findNet $name] getNonDefaultRule]
        if {$now eq "NULL" || [$now getName] ne $rule} {
            error "net $name lost its rule $rule in the held route"
        }
    }
    puts "Held route: [dict size $rules] routed nets keep their non-default rule"
}

# Violations of the route's report that name a routed net or a cell, and
# the held nets that they name. The obstructions overlap held wires of
# other nets on the neighbouring tracks, which the router reports at its
# end although neither can move, so a violation between held wires and
# obstructions alone is not counted. A held wire against a cell is a real
# short, which sign-off's routing and LVS checks found on the base with
# spare cells, so that net is released and routed in the next try.
proc routed_violations {drc_report} {
    set records {}
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            lappend records {}
        } elseif {[string match "srcs:*" $line] && [llength $records]} {
            lset records end [lrange [split $line] 1 end]
        }
    }
    close $channel

    # A violation without a net among its sources is counted
    set violations 0
    set nets {}
    foreach sources $records {
        set named {}
        set routed 0
        set any 0
        set cell 0
        foreach word $sources {
            if {[string match inst:* $word]} {
                set cell 1
            }
            if {[regexp {^net:(.+)$} $word -> net_name]} {
                set any 1
                if {[dict exists $::routed_names $net_name]} {
                    set routed 1
                } elseif {$net_name ni {VDD VSS}} {
                    lappend named $net_name
                }
            }
        }
        if {$routed || !$any || $cell} {
            incr violations
            lappend nets {*}$named
        }
    }
    puts "Held route: [llength $records] violations in the report, $violations of them on routed nets, cells or no net"
    return [list $violations $nets]
}

# Pins of the given cells, grown by the margin, in a grid of 5 um squares
proc access_zones {margin} {
    global zone_step
    set zone_step [to_dbu 5.0]
    set grow [to_dbu $margin]
    set zones [dict create]
    foreach line [read_list $::env(ROUTE_CELLS)] {
        # A cell resized in place with the same pins keeps its wires
        if {[lindex $line 2] eq "in_place"} {
            continue
        }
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

# A pin taken off its net and put back, so that the incremental global
# route takes the net as changed. The spare cells and their tie nets are
# marked do-not-touch, which forbids that, so the marks are lifted for the
# moment. This session only routes: its database is never saved.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    set held_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held_inst
    $net setDoNotTouch $held_net
}

# The router needs the cells' Liberty views: without them it left 15,000
# violations on the same nets
proc held_route {margin extra} {
    global hold_macro_nets setup_corner kit_dir route_bottom route_top clock_layers clock_top route_adjustment report_dir build_dir name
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
            if {[dict exists $extra [$net getName]]
                || ([$net getSigType] ne "CLOCK" && !($hold_macro_nets && [on_macro $net]) && [covers_access $net $zones])} {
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
    set ::routed_rules [net_rules $to_route]
    write_list $build_dir/${name}_released.txt [lsort $released]
    set ::routed_names [dict create]
    foreach net_name $to_route {
        dict set ::routed_names $net_name 1
    }
    if {![llength $to_route]} {
        return 1
    }
    add_clock_keepouts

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
            reconnect [lindex $iterms 0] $net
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
    lassign [routed_violations $drc_report] violations ::violation_nets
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
check_net_rules $::routed_rules

set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after $name"
}
write_def $::env(ROUTE_OUT)
