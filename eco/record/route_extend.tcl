# ============================================================================
# route_extend.tcl   New nets and branches routed with every wire held
# ============================================================================

source [file join [file dirname [info script]] .. threshold common.tcl]

set name $::env(ROUTE_NAME)
lassign [split $::env(ROUTE_LAYERS) -] route_bottom route_top
lassign [split $::env(ROUTE_CLOCK_LAYERS) -] clock_bottom clock_top
set attempts [expr {[info exists ::env(ROUTE_ATTEMPTS)] ? $::env(ROUTE_ATTEMPTS) : 6}]

# Held nets whose M1, V1 or M2 shapes lie over the pins of the reconnected
# cells, grown by the margin, are released and routed again whole, so that
# those pins can be reached; the margin grows when the router finds a pin
# without access
set access_layers {M1 M2}
set access_margins {0 0.05 0.1}

proc routing_level {layer} {
    return [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
}

# The layer of a wire shape; a via counts as the layer below it
proc shape_layer {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [[$via getBottomLayer] getName]
    }
    return [[$shape getTechLayer] getName]
}

proc overlaps {shape box} {
    expr {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
          [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]}
}

# Boxes of the reconnected cells' pins, grown by the margin, each with the
# name of its net
proc access_boxes {margin} {
    set grow [to_dbu $margin]
    set boxes {}
    foreach line [read_list $::env(ROUTE_CELLS)] {
        set inst [[block] findInst [lindex $line 0]]
        if {$inst eq "NULL"} {
            error "no instance [lindex $line 0] for the route"
        }
        foreach iterm [$inst getITerms] {
            if {[signal_net $iterm] eq ""} {
                continue
            }
            set box [$iterm getBBox]
            lappend boxes [list [odb::Rect [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]] \
                                [[$iterm getNet] getName]]
        }
    }
    return $boxes
}

proc covers {net boxes skip} {
    global access_layers
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[shape_layer $shape] ni $access_layers} {
            continue
        }
        set mine 0
        foreach box $skip {
            if {[overlaps $shape $box]} {
                set mine 1
            }
        }
        if {$mine} {
            continue
        }
        foreach entry $boxes {
            lassign $entry box owner
            if {$owner ne [$net getName] && [overlaps $shape $box]} {
                return 1
            }
        }
    }
    return 0
}

# The wire of a net as special wiring of the same shapes, but for those on
# M1, V1 and M2 over the given pins
proc hold_wire {net skip} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set dropped 0
    while {[$itr next $shape]} {
        if {[llength $skip] && [shape_layer $shape] in {M1 M2}} {
            set over 0
            foreach box $skip {
                if {[overlaps $shape $box]} {
                    set over 1
                }
            }
            if {$over} {
                incr dropped
                continue
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $dropped
}

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# One try
# ----------------------------------------------------------------------------

proc try_route {released margin} {
    global setup_corner kit_dir tech_lef lef_dir macro_masters route_bottom route_top clock_bottom clock_top
    global route_adjustment report_dir build_dir name
    read_libraries $setup_corner
    foreach lef [list $tech_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
    read_def $::env(ROUTE_DEF)
    source $kit_dir/setRC.tcl

    # Each net that pins join takes a branch: a net of its own from those
    # pins to the nearest pin that the net reaches already, whose M1 and V1
    # shapes are left out of the held wire for the branch to land on
    set joins [dict create]
    foreach line [read_list $::env(ROUTE_GAINED)] {
        lassign $line net_name inst_name pin
        dict lappend joins $net_name [list $inst_name $pin]
    }
    set branches {}
    set skips [dict create]
    set index 0
    dict for {net_name pins} $joins {
        set net [[block] findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $net_name has no wire to extend"
        }
        set new {}
        set sx 0
        set sy 0
        foreach entry $pins {
            lassign $entry inst_name pin
            set iterm [[[block] findInst $inst_name] findITerm $pin]
            lappend new $iterm
            lassign [centre $iterm] x y
            incr sx $x
            incr sy $y
        }
        set sx [expr {$sx / [llength $new]}]
        set sy [expr {$sy / [llength $new]}]
        set anchor ""
        set best 0
        foreach iterm [$net getITerms] {
            if {$iterm in $new} {
                continue
            }
            lassign [centre $iterm] x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$anchor eq "" || $distance < $best} {
                set anchor $iterm
                set best $distance
            }
        }
        if {$anchor eq ""} {
            error "net $net_name has no pin reached by its wire"
        }
        set branch [odb::dbNet_create [block] "rec_branch_$index"]
        incr index
        $branch setSigType [$net getSigType]
        dict set skips $net_name [list [$anchor getBBox]]
        foreach iterm [concat $new [list $anchor]] {
            [$iterm getInst] setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $branch
        }
        lappend branches [list [$branch getName] $net_name [[$anchor getInst] getName]/[[$anchor getMTerm] getName] \
                              [to_microns $best]]
    }

    set boxes [access_boxes $margin]
    set held 0
    set to_route {}
    set over 0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            set skip [expr {[dict exists $skips [$net getName]] ? [dict get $skips [$net getName]] : {}}]
            # Nets to ports and macros reach layers above the route's, so
            # they are held
            set fixed [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] isBlock]} {
                    set fixed 1
                }
            }
            set covering [expr {!$fixed && [covers $net $boxes $skip]}]
            if {[dict exists $released [$net getName]] || $covering} {
                incr over $covering
                odb::dbWire_destroy [$net getWire]
                lappend to_route [$net getName]
                continue
            }
            hold_wire $net $skip
            incr held
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend to_route [$net getName]
        }
    }
    puts "Extended route: margin $margin um, $held nets held as special wiring, [llength $branches] branches,\
        [llength $to_route] nets to route, $over of them released over the reconnected pins,\
        [dict size $released] for violations of an earlier try"
    set ::released_names {}
    foreach net_name $to_route {
        set net [[block] findNet $net_name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![string match rec_branch_* $net_name]} {
            lappend ::released_names $net_name
        }
    }
    set ::branches $branches
    set ::routed_names [dict create]
    foreach net_name $to_route {
        dict set ::routed_names $net_name 1
    }

    set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$clock_top
    set_global_routing_layer_adjustment $route_bottom-$route_top $route_adjustment
    set top [expr {[routing_level $clock_top] > [routing_level $route_top] ? $clock_top : $route_top}]
    set bottom [expr {[routing_level $clock_bottom] < [routing_level $route_bottom] ? $clock_bottom : $route_bottom}]
    global_route -start_incremental
    foreach net_name $to_route {
        set net [[block] findNet $net_name]
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $net setDoNotTouch 0
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/${name}_congestion.rpt

    set drc_report $report_dir/${name}_route_drc.rpt
    if {[catch {
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    } message]} {
        puts "Extended route: the route stopped: $message"
        set ::violation_nets {}
        return 0
    }

    # A branch and the net that it joins are one net once merged, so that
    # the violations between them, or of the joined net's wire alone where
    # its shapes over the anchor pin were left out, are not counted
    set joined [dict create]
    foreach branch $::branches {
        dict set joined [lindex $branch 0] [lindex $branch 1]
        dict set joined [lindex $branch 1] [lindex $branch 1]
    }
    set violations 0
    set merged 0
    set ::violation_nets {}
    set channel [open $drc_report r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {![string match "srcs:*" $line]} {
            continue
        }
        set nets {}
        foreach word [lrange [split $line] 1 end] {
            if {[regexp {^net:(.+)$} $word -> net_name]} {
                lappend nets $net_name
            }
        }
        set owners [lsort -unique [lmap net_name $nets {
            expr {[dict exists $joined $net_name] ? [dict get $joined $net_name] : "other $net_name"}
        }]]
        if {[llength $owners] == 1 && ![string match "other *" [lindex $owners 0]]} {
            incr merged
            continue
        }
        incr violations
        foreach net_name $nets {
            if {$net_name ni {VDD VSS}} {
                lappend ::violation_nets $net_name
            }
        }
    }
    close $channel
    puts "Extended route: $merged violations within a branch and the net that it joins, left to the merge"
    set left {}
    foreach net_name $to_route {
        if {[[[block] findNet $net_name] getWire] eq "NULL"} {
            lappend left $net_name
        }
    }
    puts "Extended route: $violations router violations and [llength $left] nets without wires left"
    return [expr {$violations == 0 && ![llength $left]}]
}

# ----------------------------------------------------------------------------
# Tries, each releasing the held nets that the last one's violations name
# ----------------------------------------------------------------------------

set released [dict create]
set done 0
set margin_index 0
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {[try_route $released [lindex $access_margins $margin_index]]} {
        set done 1
        break
    }
    set more 0
    foreach net_name [lsort -unique $::violation_nets] {
        if {![dict exists $::routed_names $net_name] && ![string match rec_branch_* $net_name]
            && ![dict exists $released $net_name]} {
            dict set released $net_name 1
            incr more
        }
    }
    if {!$more} {
        incr margin_index
        if {$margin_index >= [llength $access_margins]} {
            break
        }
    }
    puts "Extended route: try $attempt left violations; $more held nets released,\
        margin [lindex $access_margins $margin_index] um"
    ord::clear
}
if {!$done} {
    error "the extended route did not close in $attempt tries"
}

set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations after $name"
}
write_list $build_dir/${name}_released.txt [lsort $::released_names]
write_list $::env(ROUTE_BRANCHES) $::branches
foreach branch $::branches {
    lassign $branch branch_name net_name anchor distance
    puts [format "Extended route: %-14s joins %-40s at %-48s %6.1f um" $branch_name $net_name $anchor $distance]
}
write_def $::env(ROUTE_OUT)
