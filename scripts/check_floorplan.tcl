# ============================================================================
# check_floorplan.tcl   Floorplan, scan and routing targets of a layout
# ============================================================================

# Run in openroad with CHECK_DEF naming a stage's DEF; exits 1 on any fault.
# With CHECK_ROUTED set to 1 the DEF must be routed, and its routes are held
# to the layers, the keep-out and the supply plan.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set faults 0
set checked {}

proc fail {check message} {
    global faults
    puts "FAIL  $check: $message"
    incr faults
}

proc pass {check message} {
    global checked
    puts "PASS  $check: $message"
    lappend checked $check
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    puts "FAIL  input: no readable DEF in CHECK_DEF"
    exit 1
}

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc routing_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

set placed_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        incr placed_cells
    }
}
set placed [expr {$placed_cells > 0}]
puts "Design [$block getName] from $::env(CHECK_DEF), [expr {$placed ? "placed" : "not placed"}]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set used       [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set target     [expr {100.0 * $utilization}]
set lowest     [expr {$target - $utilization_tolerance}]
set highest    [expr {$target + ($placed ? $utilization_growth : $utilization_tolerance)}]
set summary    [format "%.2f%% of the core (cells %.1f, taps %.1f, macros %.1f of %.1f um2), allowed %.1f%% to %.1f%%" \
    $used $cell_area $tap_area $macro_area $core_area $lowest $highest]
if {$used < $lowest || $used > $highest} {
    fail utilization $summary
} else {
    pass utilization $summary
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
    fail outline [format "die is %.3f wide for 1 high, not %.2f" $aspect $aspect_ratio]
} else {
    pass outline [format "die %.3f x %.3f um, %.3f wide for 1 high" [um [$die dx]] [um [$die dy]] $aspect]
}

# ----------------------------------------------------------------------------
# M7 keep-out
# ----------------------------------------------------------------------------

set keep_x0 [expr {[lindex $keepout_span 0] * [um [$die dx]] + [um [$die xMin]]}]
set keep_x1 [expr {[lindex $keepout_span 1] * [um [$die dx]] + [um [$die xMin]]}]
set slack   1.0
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $keepout_layer} {
        continue
    }
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {$x0 <= $keep_x0 && $x0 >= $keep_x0 - $slack && $x1 >= $keep_x1 && $x1 <= $keep_x1 + $slack &&
        [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        set blocked 1
    }
}
if {!$blocked} {
    fail keep-out [format "no %s blockage covers x %.3f to %.3f um over the full height" $keepout_layer $keep_x0 $keep_x1]
} else {
    pass keep-out [format "%s blocked from x %.3f to %.3f um, full height" $keepout_layer $keep_x0 $keep_x1]
}

# No supply or signal shape on the keep-out layer, nor a via to it, in the middle third
proc inside_keepout {x0 x1} {
    global keep_x0 keep_x1
    return [expr {$x1 > $keep_x0 && $x0 < $keep_x1}]
}

proc touches_layer {box name} {
    if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        return [expr {[[$via getBottomLayer] getName] eq $name || [[$via getTopLayer] getName] eq $name}]
    }
    return [expr {[[$box getTechLayer] getName] eq $name}]
}

# Layers and box of each shape of a routed net, read path by path. A via
# gives both of its metal layers. The path reader leaves out patches, which
# the DEF's own text gives below.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set step  [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $step]} {
            set shape [odb::dbWirePathShape_shape_get $step]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }

    return $shapes
}

# Shapes of every routed net, read once for the checks below
set net_shapes {}
set signal_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set net_shapes $net [wire_shapes $wire]
        if {[$net getSigType] ni {POWER GROUND}} {
            incr signal_wires
        }
    }
}
# Patches of the signal nets, from the DEF's NETS section, as net, layer
# and box
proc def_patches {path} {
    set patches {}
    set channel [open $path r]
    set in_nets 0
    set net ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net $name
        }
        if {[regexp {(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                $line -> layer x y dx0 dy0 dx1 dy1]} {
            lappend patches [list $net $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    close $channel
    return $patches
}
set patches [def_patches $::env(CHECK_DEF)]

set routed [expr {$signal_wires > 0}]
set must_route [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {$must_route && !$routed} {
    puts "FAIL  input: CHECK_ROUTED is set, but no signal net of $::env(CHECK_DEF) is routed"
    exit 1
}

set intruders {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[touches_layer $box $keepout_layer] && [inside_keepout [um [$box xMin]] [um [$box xMax]]]} {
                dict incr intruders [$net getName]
            }
        }
    }
}
dict for {net shapes} $net_shapes {
    foreach shape $shapes {
        lassign $shape layers x0 y0 x1 y1
        if {$keepout_layer in $layers && [inside_keepout [um $x0] [um $x1]]} {
            dict incr intruders [$net getName]
        }
    }
}
foreach patch $patches {
    lassign $patch net layer x0 y0 x1 y1
    if {$layer eq $keepout_layer && [inside_keepout [um $x0] [um $x1]]} {
        dict incr intruders $net
    }
}
if {[dict size $intruders]} {
    set named [lrange [dict keys $intruders] 0 4]
    fail keep-out "[tcl::mathop::+ {*}[dict values $intruders]] shapes of [dict size $intruders] nets on or into $keepout_layer inside the middle third, first $named"
} elseif {$routed} {
    pass keep-out "no wire or via of [dict size $net_shapes] routed nets on $keepout_layer inside the middle third"
} else {
    pass keep-out "no wire or via on $keepout_layer inside the middle third"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc expected_edge {name} {
    global pin_sides
    dict for {edge entry} $pin_sides {
        foreach pattern [lindex $entry 0] {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

proc pin_edge {box} {
    global die
    set tolerance 100
    set edges {}
    if {[$box xMin] - [$die xMin] <= $tolerance} { lappend edges west }
    if {[$die xMax] - [$box xMax] <= $tolerance} { lappend edges east }
    if {[$box yMin] - [$die yMin] <= $tolerance} { lappend edges south }
    if {[$die yMax] - [$box yMax] <= $tolerance} { lappend edges north }
    return $edges
}

set pin_faults 0
set positions {}
set lowest_level  [routing_level M1]
set highest_level [routing_level $max_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected [expected_edge $name]
    set pins [$bterm getBPins]
    if {$expected eq ""} {
        fail pins "$name has no edge in the pin plan"
        incr pin_faults
        continue
    }
    if {![llength $pins]} {
        fail pins "$name has no pin shape"
        incr pin_faults
        continue
    }
    foreach pin $pins {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail pins "$name is not placed"
            incr pin_faults
        }
        foreach box [$pin getBoxes] {
            set edges [pin_edge $box]
            if {$edges ne $expected} {
                fail pins "$name lies on [expr {[llength $edges] ? $edges : "no edge"}], not $expected"
                incr pin_faults
            }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $lowest_level || $level > $highest_level} {
                fail layers "$name is on [[$box getTechLayer] getName], outside M1 to $max_layer"
                incr pin_faults
            }
            set along [expr {$expected in {west east} ? [$box yMin] : [$box xMin]}]
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
                dict lappend positions $bus [list $bit $along]
            }
        }
    }
}

# Bits of a bus stand in order along their edge
dict for {bus bits} $positions {
    set coordinates [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    if {$coordinates ne [lsort -integer $coordinates] && $coordinates ne [lsort -integer -decreasing $coordinates]} {
        fail pins "bits of $bus are out of order along their edge"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass pins "every signal port on its edge, on M1 to $max_layer, buses in bit order"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
set macro_faults 0
set macro_count 0
set expected_orient {}
dict for {column entry} $macro_columns {
    lassign $entry master pattern indices orientation
    foreach index $indices {
        dict set expected_orient [list $master $pattern $index] $orientation
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    if {$orient ni {R0 MY}} {
        fail macros "$name is in $orient"
        incr macro_faults
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail macros "$name is off the manufacturing grid"
        incr macro_faults
    }
    set step_x [expr {round($macro_grid_x * $dbu)}]
    set step_y [expr {round($macro_grid_y * $dbu)}]
    if {($x - [$core xMin]) % $step_x || $y % $step_y} {
        fail macros [format "%s at %.3f %.3f is off the macro grid" $name [um $x] [um $y]]
        incr macro_faults
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail macros "$name reaches outside the core"
        incr macro_faults
    }

    # Orientation of its column, so that its pin edge faces the logic it serves
    set found ""
    dict for {key orientation} $expected_orient {
        lassign $key master pattern index
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] &&
            [regexp "_ram\\\\?\\\[$index\\\\?\\\]" $name]} {
            set found $orientation
        }
    }
    if {$found eq ""} {
        fail macros "$name is in no column of the plan"
        incr macro_faults
    } elseif {$found ne $orient} {
        fail macros "$name is in $orient, its column faces with $found"
        incr macro_faults
    }
}
if {$macro_count != 24} {
    fail macros "$macro_count macros, not 24"
    incr macro_faults
}
if {!$macro_faults} {
    pass macros "$macro_count macros in R0 or MY as their columns face, on the manufacturing and macro grids"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_faults 0
foreach name [list $min_layer $max_layer] {
    if {[routing_level $name] < $lowest_level || [routing_level $name] > [routing_level M7]} {
        fail layers "the flow routes signals on $name, outside M1 to M7"
        incr layer_faults
    }
}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend layers [[$via getTopLayer] getName]
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[dict exists $net_shapes $net]} {
        incr wired
        foreach shape [dict get $net_shapes $net] {
            lappend layers {*}[lindex $shape 0]
        }
    }
    foreach layer [lsort -unique $layers] {
        if {[routing_level $layer] > [routing_level M7]} {
            fail layers "[$net getName] is routed on $layer"
            incr layer_faults
            break
        }
    }
}
foreach patch $patches {
    lassign $patch net layer
    if {[routing_level $layer] > [routing_level M7]} {
        fail layers "$net has a patch on $layer"
        incr layer_faults
    }
}
if {!$layer_faults} {
    pass layers "signal layers $min_layer to $max_layer in the settings, $wired routed signal nets and [llength $patches] patches all on M1 to M7"
}

# ----------------------------------------------------------------------------
# Supply straps above M7
# ----------------------------------------------------------------------------

# Each supply net has the straps of the plan on M8 and M9, each crossing the
# core, one pitch apart from the first, which lies within a pitch of the
# core's edge. Vias join M7 to M8 and M8 to M9, and the M9 straps are pins.
proc strap_faults {net layer plan} {
    global block core
    set width [expr {round([dict get $plan width] * [$block getDbUnitsPerMicron])}]
    set pitch [expr {round([dict get $plan pitch] * [$block getDbUnitsPerMicron])}]
    set positions {}
    set short 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set across [expr {min([$box getDX], [$box getDY])}]
            if {$across != $width} {
                continue
            }
            if {[$box getDX] > [$box getDY]} {
                lappend positions [expr {([$box yMin] + [$box yMax]) / 2}]
                set span [expr {double([$box getDX]) / [$core dx]}]
                set core_low  [$core yMin]
                set core_high [$core yMax]
            } else {
                lappend positions [expr {([$box xMin] + [$box xMax]) / 2}]
                set span [expr {double([$box getDY]) / [$core dy]}]
                set core_low  [$core xMin]
                set core_high [$core xMax]
            }
            if {$span < 0.95} {
                incr short
            }
        }
    }
    set positions [lsort -integer -unique $positions]
    set name "[$net getName] on $layer"
    if {[llength $positions] < 2} {
        return [list "$name has [llength $positions] straps [dict get $plan width] um wide"]
    }
    set faults {}
    if {$short} {
        lappend faults "$name has $short straps that do not cross the core"
    }
    for {set index 1} {$index < [llength $positions]} {incr index} {
        set step [expr {[lindex $positions $index] - [lindex $positions $index-1]}]
        if {abs($step - $pitch) > 1} {
            lappend faults [format "%s has straps %.3f um apart, not %.3f" $name [um $step] [um $pitch]]
            break
        }
    }
    if {[lindex $positions 0] - $core_low > $pitch || $core_high - [lindex $positions end] > $pitch} {
        lappend faults "$name leaves more than a pitch of the core without straps"
    }
    return $faults
}

proc via_count {net lower upper} {
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
                incr count
            }
        }
    }
    return $count
}

set supply_faults 0
set supply_summary {}
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        fail supply "$name is missing or not a special net"
        incr supply_faults
        continue
    }
    foreach layer {M8 M9} {
        foreach message [strap_faults $net $layer [dict get $pdn_straps $layer]] {
            fail supply $message
            incr supply_faults
        }
    }
    foreach {lower upper} {M7 M8 M8 M9} {
        set count [via_count $net $lower $upper]
        if {!$count} {
            fail supply "$name has no via from $lower to $upper"
            incr supply_faults
        }
        lappend supply_summary "$name $lower-$upper $count"
    }
    set pin_boxes 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $pdn_pin_layer} {
                    incr pin_boxes
                }
            }
        }
    }
    if {!$pin_boxes} {
        fail supply "$name has no pin on $pdn_pin_layer"
        incr supply_faults
    }
}
if {!$supply_faults} {
    pass supply "$power_net and $ground_net have their M8 and M9 straps at the planned width and pitch across the core, pins on $pdn_pin_layer, vias [join $supply_summary {, }]"
}

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------

proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc share_layer {a b} {
    foreach layer $a {
        if {$layer in $b} {
            return 1
        }
    }
    return 0
}

# Metal layers of a master pin, read once for each pin of each master
proc mterm_layers {mterm} {
    global mterm_layer_cache
    if {![info exists mterm_layer_cache($mterm)]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set mterm_layer_cache($mterm) [lsort -unique $layers]
    }
    return $mterm_layer_cache($mterm)
}

# Pins of a signal net as {layers box}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [mterm_layers [$iterm getMTerm]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend pins [list [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    return $pins
}

# Number of connected pieces of a net's shapes and its pins together. Shapes
# are swept by their left edge, so each is compared only with those that
# start before it ends.
proc net_pieces {shapes pins} {
    set items {}
    foreach shape $shapes {
        lappend items [list [lindex $shape 0] [lrange $shape 1 4]]
    }
    lappend items {*}$pins
    set count [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    set order [lsort -integer -index {1 0} -indices $items]
    for {set at 0} {$at < $count} {incr at} {
        set first [lindex $order $at]
        lassign [lindex $items $first] first_layers first_box
        set right [lindex $first_box 2]
        for {set next [expr {$at + 1}]} {$next < $count} {incr next} {
            set second [lindex $order $next]
            lassign [lindex $items $second] second_layers second_box
            if {[lindex $second_box 0] > $right} {
                break
            }
            if {[boxes_touch $first_box $second_box] && [share_layer $first_layers $second_layers]} {
                set root_first $first
                while {$parent($root_first) != $root_first} { set root_first $parent($root_first) }
                set root_second $second
                while {$parent($root_second) != $root_second} { set root_second $parent($root_second) }
                if {$root_first != $root_second} {
                    set parent($root_first) $root_second
                }
            }
        }
    }
    set roots {}
    for {set index 0} {$index < $count} {incr index} {
        set root $index
        while {$parent($root) != $root} { set root $parent($root) }
        dict set roots $root 1
    }
    return [dict size $roots]
}

if {$routed} {
    set unrouted {}
    set open {}
    set checked_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [net_pins $net]
        if {[llength $pins] < 2} {
            continue
        }
        incr checked_nets
        if {![dict exists $net_shapes $net]} {
            lappend unrouted [$net getName]
            continue
        }
        if {[net_pieces [dict get $net_shapes $net] $pins] > 1} {
            lappend open [$net getName]
        }
    }
    if {[llength $unrouted]} {
        fail routes "[llength $unrouted] of $checked_nets nets with two pins or more have no wire, first [lrange $unrouted 0 4]"
    }
    if {[llength $open]} {
        fail routes "[llength $open] nets are in pieces or miss a pin, first [lrange $open 0 4]"
    }
    if {![llength $unrouted] && ![llength $open]} {
        pass routes "$checked_nets nets with two pins or more, each one connected piece that reaches every pin"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_of {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

proc domain_of {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [clock_of [$iterm getNet]]
        }
    }
    return ""
}

# Clocks of the registers within a few gates ahead of a net
proc source_domains {net depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        return [list [domain_of $inst]]
    }
    if {$depth == 0} {
        return {}
    }
    set domains {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend domains {*}[source_domains [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $domains]
}

proc net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# Next scan inputs and ports behind a net, through buffers and inverters
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

set skipped {}
if {!$placed} {
    puts "SKIP  scan: the design is not placed, so its chains are not stitched yet"
    lappend skipped scan
} else {
    set scan_faults 0
    set twin_pattern "^[format $scan_twin {[0-9]} {S?L}]\$"
    set all_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp $twin_pattern $master]} {
            dict set all_flops $inst 1
        } elseif {[regexp $scan_flop $master]} {
            fail scan "[$inst getName] is a scannable flop left unswapped"
            incr scan_faults
        }
    }

    set seen {}
    set lengths {}
    dict for {clock ports} $scan_chains {
        foreach index $ports {
            set in [$block findBTerm "scan_in\[$index\]"]
            if {$in eq "NULL" || [$in getNet] eq "NULL"} {
                fail scan "scan_in\[$index\] drives nothing"
                incr scan_faults
                continue
            }
            set net [$in getNet]
            set count 0
            set domains {}
            set last ""
            set ended 0
            while {1} {
                set next [next_in_chain $net]
                if {[llength $next] != 1} {
                    fail scan "chain $index forks or breaks after $count flops ([llength $next] next elements)"
                    incr scan_faults
                    break
                }
                lassign [lindex $next 0] kind item
                if {$kind eq "port"} {
                    if {$item ne "scan_out\[$index\]"} {
                        fail scan "chain $index ends at $item"
                        incr scan_faults
                    } else {
                        set ended 1
                    }
                    break
                }
                if {[dict exists $seen $item]} {
                    fail scan "chain $index meets [$item getName] a second time"
                    incr scan_faults
                    break
                }
                dict set seen $item $index
                lappend domains [domain_of $item]
                set last $item
                incr count
                set net [[$item findITerm QN] getNet]
            }
            set domains [lsort -unique $domains]
            if {[llength $domains] > 1} {
                fail scan "chain $index mixes the clocks $domains"
                incr scan_faults
            } elseif {$count && $domains ne $clock} {
                fail scan "chain $index runs on $domains, not $clock"
                incr scan_faults
            }
            if {$ended && $last ne ""} {
                set sources [source_domains [[$last findITerm D] getNet] 4]
                if {[llength [lsearch -all -inline -not -exact $sources $clock]]} {
                    fail scan "chain $index ends on [$last getName], which takes data from another clock"
                    incr scan_faults
                }
            }
            dict lappend lengths $clock $count
            puts [format "      chain %d on %-10s %6d flops%s" $index $clock $count [expr {$ended ? "" : ", open"}]]
        }
    }

    # Unused spare flops stay out of the chains, with the clock tied low
    # and the output open
    set outside 0
    set spares 0
    dict for {inst _} $all_flops {
        if {[dict exists $seen $inst]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set clock_driver [expr {$clock_net eq "NULL" ? "" : [net_driver_master $clock_net]}]
        if {[string match spare_* [$inst getName]] && [string match TIELO* $clock_driver] &&
            [[$inst findITerm QN] getNet] eq "NULL"} {
            incr spares
        } else {
            incr outside
        }
    }
    if {$outside} {
        fail scan "$outside scan flops are in no chain"
        incr scan_faults
    }
    puts "      $spares unused spare flops outside the chains, clock tied low and output open"
    dict for {clock counts} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
        if {[llength $counts] > 1 && $spread > 2} {
            fail scan "chains on $clock differ by $spread flops"
            incr scan_faults
        }
    }
    if {!$scan_faults} {
        pass scan "[dict size $lengths] clocks, [llength [join [dict values $lengths]]] chains, [dict size $seen] flops, each chain on one clock, balanced"
    }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Taps and fillers carry no logic and are not counted
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $name]} {
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {$logic_cells == 0} {
    fail slvt "no logic cells in the design"
} else {
    set share [expr {100.0 * $slvt_cells / $logic_cells}]
    set message [format "%d of %d instances, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells $share $slvt_share_limit]
    if {$share > $slvt_share_limit} {
        fail slvt $message
    } else {
        pass slvt $message
    }
}

# ----------------------------------------------------------------------------
# IR estimate
# ----------------------------------------------------------------------------

# The power grid stage's estimate, one line for each supply. It is the
# flow's own figure, on a throwaway placement with no clock tree and a fixed
# input activity, so every line says so and names the inputs it took. The
# signed-off drop is sign-off's, on the routed layout with the workload's
# activity.
if {![info exists ::env(IR_REPORT)] || ![file readable $::env(IR_REPORT)]} {
    fail ir "no readable IR estimate in IR_REPORT"
} else {
    set channel [open $::env(IR_REPORT)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^IR estimate at the floorplan, (\S+) V, (\d+) SRAMs at (\S+) mW, cell activity (\S+)$} \
            $text -> volts sram_count sram_mw activity]} {
        fail ir "no heading line with the estimate's inputs in $::env(IR_REPORT)"
    } else {
        set basis "flow estimate at the floorplan ($sram_count SRAMs at $sram_mw mW, cells at input activity $activity,\
            no clock tree), not the signed-off drop, which sign-off takes on the routed layout with the workload's activity"
        foreach supply {VDD VSS} {
            if {![regexp -line "^\\s*$supply\\s+worst drop\\s+(\\S+) mV\\s+(\\S+)% of supply" $text -> drop share]
                || ![string is double -strict $share]} {
                fail ir "no $supply figure in $::env(IR_REPORT)"
            } elseif {$share > $ir_limit_pct} {
                fail ir "$supply drops $drop mV, $share% of the supply (at most $ir_limit_pct%), $basis"
            } else {
                pass ir "$supply drops $drop mV, $share% of the supply (at most $ir_limit_pct%), $basis"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults} {
    puts "check_floorplan: FAIL, $faults faults"
    exit 1
}
if {[llength $skipped]} {
    puts "check_floorplan: PASS, not judged: $skipped"
} else {
    puts "check_floorplan: PASS"
}
exit 0
