# ============================================================================
# floorplan.tcl   Outline, rows, pins, macros and keep-outs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_libraries $timing_corner
read_verilog $::env(NETLIST)
link_design $top_module
load_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc master_area {master} {
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# The zones between the columns are sized for their cells as placed, each
# flop already swapped for its larger scan twin
set cell_area  0.0
set macro_area 0.0
set zone_area  {array 0.0 map 0.0 west 0.0}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $scan_flop [$master getName] -> drive flavour]} {
        set area [master_area [[ord::get_db] findMaster [format $scan_twin $drive $flavour]]]
    }
    dict for {zone patterns} [dict create array $array_cells map $map_cells west $west_cells] {
        if {[matches_any [$inst getName] $patterns]} {
            dict set zone_area $zone [expr {[dict get $zone_area $zone] + $area}]
            break
        }
    }
}

lassign [derived_core [expr {$cell_area + $macro_area}]] derived_width derived_height
puts [format "Floorplan: %.0f%% of this synthesis gives a core of %.3f x %.3f um, die %.3f x %.3f um" \
    [expr {100 * $utilization}] $derived_width $derived_height \
    [expr {$derived_width + 2*$core_margin}] [expr {$derived_height + 2*$core_margin}]]

# Once frozen, the core keeps its size, and a later synthesis only moves
# the utilization
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_width  $derived_width
    set core_height $derived_height
}
set m $core_margin
set die_height [expr {$core_height + 2*$m}]
set die_width  [expr {$core_width + 2*$m}]
set core_util  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, MAC array %.1f um2, map channel logic %.1f um2, west logic %.1f um2" \
    $cell_area $macro_area [dict get $zone_area array] [dict get $zone_area map] [dict get $zone_area west]]
puts [format "Floorplan: die %.3f x %.3f um, die area %.1f um2, core %.3f x %.3f um, utilization %.2f%%%s" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $core_util \
    [expr {[llength $frozen_core] ? ", frozen core" : ", core not frozen"}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus_key {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name -1]
}

proc edge_ports {patterns} {
    set ports {}
    set taken {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![dict exists $taken $name]} {
                dict set taken $name 1
                lappend matched [concat [bus_key $name] [list $name]]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
            lappend ports [lindex $entry 2]
        }
    }
    return $ports
}

set placed_pins {}
dict for {edge entry} $pin_sides {
    lassign $entry patterns layer span
    set ports [edge_ports $patterns]
    if {![llength $ports]} {
        error "no port matches the $edge edge's $patterns"
    }
    if {$edge in {west east}} {
        set length $die_height
    } else {
        set length $die_width
    }
    set start [expr {[lindex $span 0] * $length}]
    set step  [expr {([lindex $span 1] - [lindex $span 0]) * $length / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed_pins $port
        incr index
    }
    puts "Floorplan: [llength $ports] pins on the $edge edge, $layer"
}

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
        error "port [$bterm getName] has no edge in the pin plan"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc ram_index {inst} {
    if {![regexp {_ram\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "no RAM index in [$inst getName]"
    }
    return $index
}

proc column_rams {entry} {
    lassign $entry master pattern indices
    set rams {}
    foreach inst [instances_of $master $pattern] {
        if {[ram_index $inst] in $indices} {
            lappend rams [list [ram_index $inst] $inst]
        }
    }
    if {[llength $rams] != [llength $indices]} {
        error "found [llength $rams] of the [llength $indices] $master instances under $pattern"
    }
    return [lmap pair [lsort -integer -index 0 $rams] { lindex $pair 1 }]
}

proc master_size {entry} {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# Signal pins on each side of a master, in the master's own frame
proc side_pins {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set height [$master getHeight]
    set sides  {west 0 east 0 south 0 north 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] <= 0}       { dict incr sides west }
                if {[$box xMax] >= $width}  { dict incr sides east }
                if {[$box yMin] <= 0}       { dict incr sides south }
                if {[$box yMax] >= $height} { dict incr sides north }
            }
        }
    }
    return $sides
}

# Pins on the side that a column's RAMs turn to the east or the west
proc facing_pins {entry side} {
    lassign $entry master pattern indices orientation
    set pins [side_pins $master]
    if {$orientation eq "MY"} {
        set side [dict get {west east east west} $side]
    }
    return [dict get $pins $side]
}

# Keep-out in x, widened to whole tracks of its layer
set keepout_pitch [to_microns [[[[ord::get_db] getTech] findLayer $keepout_layer] getPitch]]
set keepout_x0 [snap_down [expr {[lindex $keepout_span 0] * $die_width}] $keepout_pitch]
set keepout_x1 [expr {[snap_down [expr {[lindex $keepout_span 1] * $die_width}] $keepout_pitch] + $keepout_pitch}]

# Vertical tracks for each micron of width between x0 and x1, on the signal
# layers that the keep-out leaves there, less the supply straps' share and
# the global router's reserve
proc vertical_tracks {x0 x1} {
    global min_layer max_layer keepout_layer keepout_x0 keepout_x1 pdn_straps route_adjustment
    set tech  [[ord::get_db] getTech]
    set lowest  [[$tech findLayer $min_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_layer] getRoutingLevel]
    set tracks 0.0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
            continue
        }
        set level [$layer getRoutingLevel]
        set name  [$layer getName]
        if {$level < $lowest || $level > $highest} {
            continue
        }
        if {$name eq $keepout_layer && $x1 > $keepout_x0 && $x0 < $keepout_x1} {
            continue
        }
        set grid [[block] findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "no track grid on $name"
        }
        set xs [$grid getGridX]
        set pitch [to_microns [expr {([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1)}]]
        set share 0.0
        if {[dict exists $pdn_straps $name]} {
            set strap [dict get $pdn_straps $name]
            set share [expr {(2*[dict get $strap width] + [dict get $strap spacing]) / [dict get $strap pitch]}]
        }
        set tracks [expr {$tracks + (1.0 - $share) / $pitch}]
    }
    return [expr {$tracks * (1.0 - $route_adjustment)}]
}

# Width beside a pin edge in which every pin's net can turn onto its own
# vertical track, at least the halo. The layers are those at the edge's
# halo, from x0 to x1.
proc escape_width {pins x0 x1} {
    global macro_halo macro_grid_x
    set width [expr {$pins / [vertical_tracks $x0 $x1]}]
    return [expr {max($macro_halo, ceil($width / $macro_grid_x - 1e-9) * $macro_grid_x)}]
}

lassign [master_size [dict get $macro_columns tap_half0]]  tap_width
lassign [master_size [dict get $macro_columns steer_west]] steer_width steer_height
lassign [master_size [dict get $macro_columns map_west]]   map_width

# Columns from west to east. Tap and map columns face each other across a
# channel that takes both pin edges' escapes. The steering columns face the
# MAC array, whose sides hold their escapes at the pin strip density and
# whose middle holds the rest of its cells. The west logic lies between the
# tap and steering columns. The power and peak units lie in the map channel
# beside both columns' escapes, which spread through them, at a density of
# their own. A gap of two halos parts the steering and map columns.
set column_height [expr {4*$steer_height + 3*$macro_gap}]
set x $core_x0

set tap_pins     [expr {[facing_pins [dict get $macro_columns tap_half0] east] + [facing_pins [dict get $macro_columns tap_half1] west]}]
set tap_channel  [escape_width $tap_pins [expr {$x + $tap_width}] [expr {$x + $tap_width + $macro_halo}]]
set tap_channel  [expr {max($tap_channel, 2*$macro_halo)}]
dict set column_x tap_half0 $x
dict set column_x tap_half1 [expr {$x + $tap_width + $tap_channel}]
set x [expr {$x + 2*$tap_width + $tap_channel}]

set west_gap [expr {2*$macro_halo + [dict get $zone_area west] / ($array_density * $column_height)}]
set x [expr {$x + $west_gap}]
dict set column_x steer_west $x
set x [expr {$x + $steer_width}]

# The east steering column's pin edge may lie under the keep-out where the
# west one does not, so each side's escapes are sized where they stand
proc array_width {west_escape east_escape} {
    global zone_area pin_strip_density column_height array_density macro_halo
    set strip_cells [expr {$pin_strip_density / 100.0 * ($west_escape + $east_escape - 2*$macro_halo) * $column_height}]
    set middle      [expr {max(0.0, [dict get $zone_area array] - $strip_cells) / ($array_density * $column_height)}]
    return [expr {$west_escape + $east_escape + $middle}]
}

set steer_pins   [facing_pins [dict get $macro_columns steer_west] east]
set west_escape  [escape_width $steer_pins $x [expr {$x + $macro_halo}]]
set east_edge    [expr {$x + [array_width $west_escape $west_escape]}]
set east_escape  [escape_width $steer_pins [expr {$east_edge - $macro_halo}] $east_edge]
set array_width  [array_width $west_escape $east_escape]
set centre_gap   [expr {2*$macro_halo}]

set map_pins    [expr {[facing_pins [dict get $macro_columns map_west] east] + [facing_pins [dict get $macro_columns map_east] west]}]
set map_x1      [expr {$core_x1 - $map_width}]
set map_escape  [escape_width $map_pins [expr {$map_x1 - $macro_halo}] $map_x1]
set map_logic   [expr {[dict get $zone_area map] / ($map_density * $column_height)}]
set map_channel [expr {max($map_escape + $map_logic, 2*$macro_halo)}]

# The width left over, for the growth of the logic in repair, is shared by
# the MAC array and the map channel in proportion to their cells
set spare [expr {$core_x1 - $x - $array_width - $steer_width - $centre_gap - 2*$map_width - $map_channel}]
if {$spare < 0} {
    error [format "macro columns overlap: the core is %.2f um too narrow for the channels and the MAC array" [expr {-$spare}]]
}
set array_share [expr {[dict get $zone_area array] / ([dict get $zone_area array] + [dict get $zone_area map])}]
set array_width [expr {$array_width + $array_share * $spare}]
set map_channel [expr {$map_channel + (1 - $array_share) * $spare}]
dict set column_x steer_east [expr {$x + $array_width}]
dict set column_x map_west   [expr {$map_x1 - $map_channel - $map_width}]
dict set column_x map_east   $map_x1

dict for {column x} $column_x {
    dict set column_x $column [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $macro_grid_x]}]
}

puts [format "Floorplan: %d tap, %d steering and %d map RAM pins on each facing edge pair or edge" \
    $tap_pins $steer_pins $map_pins]
puts [format "Floorplan: %.1f vertical tracks per um under the keep-out, %.1f outside it" \
    [vertical_tracks $keepout_x0 $keepout_x1] [vertical_tracks 0 1]]
puts [format "Floorplan: tap channel %.2f um, west logic %.2f um, MAC array %.2f um (escapes of %.2f and %.2f um)" \
    $tap_channel $west_gap $array_width $west_escape $east_escape]
puts [format "Floorplan: map channel %.2f um (escapes %.2f um, logic %.2f um), spare %.2f um, %.0f%% of it to the MAC array" \
    $map_channel $map_escape $map_logic $spare [expr {100 * $array_share}]]

# RAMs stack from the north core edge down, so the south band stays free for
# the AHB registers, line buffers and CDC
dict for {column entry} $macro_columns {
    set orientation [lindex $entry 3]
    lassign [master_size $entry] width height
    set x [dict get $column_x $column]
    set top $core_y1
    foreach inst [column_rams $entry] {
        set y [snap_down [expr {$top - $height}] $macro_grid_y]
        $inst setOrient $orientation
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus FIRM
        puts [format "Floorplan: %-44s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
        set top [expr {$y - $macro_gap}]
    }
}

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] is in no column"
    }
}

# Rows stop at the halo, so that no cell and no rail runs under a macro
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# M7 over the middle third, from the die width
odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $keepout_layer] \
    [to_dbu $keepout_x0] 0 [to_dbu $keepout_x1] [to_dbu $die_height]
puts [format "Floorplan: %s routing blockage from x %.3f to %.3f um, full height" $keepout_layer $keepout_x0 $keepout_x1]

# Partial placement blockages along each macro pin edge keep the width of
# its escapes free of dense logic during global placement. The halo itself
# has no rows. Facing columns share the escapes of their channel.
proc escape_strip {inst} {
    global macro_columns west_escape east_escape tap_channel map_channel macro_halo
    set name [$inst getName]
    dict for {column entry} $macro_columns {
        lassign $entry master pattern indices
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] && [ram_index $inst] in $indices} {
            switch $column {
                tap_half0 - tap_half1 { return [expr {$tap_channel / 2 - $macro_halo}] }
                map_west  - map_east  { return [expr {$map_channel / 2 - $macro_halo}] }
                steer_west            { return [expr {$west_escape - $macro_halo}] }
                steer_east            { return [expr {$east_escape - $macro_halo}] }
            }
        }
    }
    error "macro $name is in no column"
}

foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set strip [escape_strip $inst]
    if {$strip <= 0} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {[to_microns [$box yMin]] - $macro_halo_y}]
    set y1 [expr {[to_microns [$box yMax]] + $macro_halo_y}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[to_microns [$box xMax]] + $macro_halo}]
        set x1 [expr {$x0 + $strip}]
    } else {
        set x1 [expr {[to_microns [$box xMin]] - $macro_halo}]
        set x0 [expr {$x1 - $strip}]
    }
    create_blockage -region [list $x0 [expr {max($y0, $core_y0)}] $x1 [expr {min($y1, $core_y1)}]] \
        -max_density $pin_strip_density
}

save_stage 1_floorplan
