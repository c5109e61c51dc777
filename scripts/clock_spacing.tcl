# ============================================================================
# clock_spacing.tcl   Spacing of an ECO's new wires to the clock wires
# ============================================================================

# Run in openroad with SPACING_DEF naming a routed DEF and SPACING_NETS a
# list of the nets that the ECO routed (one a line, the name last). Every
# wire and via shape of those nets is measured against the clock nets'
# shapes on its layer. Exits 1 when a listed net is missing or has no wire.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

foreach name {SPACING_DEF SPACING_NETS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "clock_spacing: $name is not set or not readable"
        exit 1
    }
}

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(SPACING_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

# Metal rectangles of a net's wire as {layer x0 y0 x1 y1}
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend boxes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                   [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    return $boxes
}

# Clock shapes in 2 um squares of each layer, with the rule's spacing
set step [expr {2 * [$block getDbUnitsPerMicron]}]
set grid [dict create]
set clock_nets 0
set rule_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    set rule [$net getNonDefaultRule]
    set kind [expr {$rule eq "NULL" ? "default" : "ndr"}]
    if {$kind eq "ndr"} {
        incr rule_nets
    }
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
            for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
                dict lappend grid $layer,$gx,$gy [list $x0 $y0 $x1 $y1 $kind [$net getName]]
            }
        }
    }
}

# Spacing of each layer, the default and the widest of the rules
set rule_spacing [dict create]
set default_spacing [dict create]
set rules [concat [$tech getNonDefaultRules] [$block getNonDefaultRules]]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    dict set default_spacing $name [$layer getSpacing]
    foreach rule $rules {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || $layer_rule eq ""} {
            continue
        }
        if {![dict exists $rule_spacing $name] || [$layer_rule getSpacing] > [dict get $rule_spacing $name]} {
            dict set rule_spacing $name [$layer_rule getSpacing]
        }
    }
}
if {![dict size $rule_spacing]} {
    puts "clock_spacing: the DEF carries no non-default rule"
    exit 1
}

# ----------------------------------------------------------------------------
# New wires
# ----------------------------------------------------------------------------

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
    set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
    if {$dx > 0 && $dy > 0} {
        return [expr {sqrt($dx * $dx + $dy * $dy)}]
    }
    return [expr {max($dx, $dy)}]
}

set channel [open $::env(SPACING_NETS) r]
set names [lmap line [split [string trim [read $channel]] \n] { lindex $line end }]
close $channel

set checked 0
set shapes 0
set skipped_clock 0
set close_rule [dict create]
set close_default [dict create]
set nearest [dict create]
set near_nets [dict create]
set near_layers [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        puts "clock_spacing: no net $name in the DEF"
        exit 1
    }
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
        incr skipped_clock
        continue
    }
    set boxes [wire_boxes $net]
    if {![llength $boxes]} {
        puts "clock_spacing: net $name has no wire"
        exit 1
    }
    incr checked
    foreach box $boxes {
        incr shapes
        lassign $box layer x0 y0 x1 y1
        if {![dict exists $rule_spacing $layer]} {
            continue
        }
        set reach [dict get $rule_spacing $layer]
        set own [list $x0 $y0 $x1 $y1]
        set best ""
        for {set gx [expr {($x0 - $reach) / $step}]} {$gx <= ($x1 + $reach) / $step} {incr gx} {
            for {set gy [expr {($y0 - $reach) / $step}]} {$gy <= ($y1 + $reach) / $step} {incr gy} {
                if {![dict exists $grid $layer,$gx,$gy]} {
                    continue
                }
                foreach clock [dict get $grid $layer,$gx,$gy] {
                    set distance [gap $own [lrange $clock 0 3]]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [lindex $clock 4] [lindex $clock 5]]
                    }
                }
            }
        }
        if {$best eq "" || [lindex $best 0] >= $reach} {
            continue
        }
        lassign $best distance kind clock_name
        set key $layer,$kind
        dict incr close_rule $key
        dict incr near_nets $clock_name
        dict incr near_layers $clock_name,$layer
        if {$distance < [dict get $default_spacing $layer]} {
            dict incr close_default $key
        }
        if {![dict exists $nearest $key] || $distance < [lindex [dict get $nearest $key] 0]} {
            dict set nearest $key [list $distance $name $clock_name]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set unit [$block getDbUnitsPerMicron]
puts "Clock spacing of $::env(SPACING_DEF)"
puts "$checked routed nets of $::env(SPACING_NETS) measured ($shapes shapes), $skipped_clock clock nets among them left out"
puts "$clock_nets clock nets, $rule_nets with a non-default rule"
puts ""
puts [format "%-6s %-8s %9s %9s %12s %12s  %s" layer clock rule_nm default_nm "under rule" "under dflt" "closest, nm"]
foreach layer [lsort [dict keys $rule_spacing]] {
    foreach kind {ndr default} {
        set key $layer,$kind
        if {![dict exists $close_rule $key]} {
            continue
        }
        lassign [dict get $nearest $key] distance name clock_name
        puts [format "%-6s %-8s %9.0f %9.0f %12d %12d  %.0f %s to %s" $layer $kind \
            [expr {1000.0 * [dict get $rule_spacing $layer] / $unit}] \
            [expr {1000.0 * [dict get $default_spacing $layer] / $unit}] \
            [dict get $close_rule $key] [expr {[dict exists $close_default $key] ? [dict get $close_default $key] : 0}] \
            [expr {1000.0 * $distance / $unit}] $name $clock_name]
    }
}
set under [tcl::mathop::+ 0 {*}[dict values $close_rule]]
puts ""
puts "Shapes of the routed nets under the tree rule's spacing from a clock wire: $under, near [dict size $near_nets] clock nets"
puts ""
puts "Clock nets with the most such shapes"
foreach {clock_name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $near_nets] 0 23] {
    set layers {}
    dict for {key layer_count} $near_layers {
        lassign [split $key ,] name layer
        if {$name eq $clock_name} {
            lappend layers "$layer $layer_count"
        }
    }
    puts [format "  %5d  %s (%s)" $count $clock_name [join $layers ", "]]
}
