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

set cell_area  0.0
set macro_area 0.0
set array_area 0.0
set power_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[matches_any [$inst getName] $array_cells]} {
        set array_area [expr {$array_area + $area}]
    } elseif {[matches_any [$inst getName] $power_cells]} {
        set power_area [expr {$power_area + $area}]
    }
}

# Die of the given aspect whose core, inside the margin, holds cells and
# macros at the target utilization
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect_ratio
set m $core_margin
set die_height [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)**2 - 4*$a*(4*$m*$m - $core_target))) / (2*$a)}]
set core_height [snap_nearest [expr {$die_height - 2*$m}] $row_height]
set die_height  [expr {$core_height + 2*$m}]
set core_width  [snap_nearest [expr {$a*$die_height - 2*$m}] $site_width]

# From RTL freeze on the core keeps its frozen size, and a later synthesis
# only moves the utilization
puts [format "Floorplan: 62%% of this synthesis would give a core of %.3f x %.3f um" $core_width $core_height]
lassign $frozen_core core_width core_height
set die_height  [expr {$core_height + 2*$m}]
set die_width   [expr {$core_width + 2*$m}]
set core_util   [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, MAC array %.1f um2, power unit %.1f um2" \
    $cell_area $macro_area $array_area $power_area]
puts [format "Floorplan: die %.3f x %.3f um, die area %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $core_util]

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

lassign [master_size [dict get $macro_columns tap_half0]]  tap_width
lassign [master_size [dict get $macro_columns steer_west]] steer_width steer_height
lassign [master_size [dict get $macro_columns map_west]]   map_width

# Tap and map columns stand at the west and east core edges with their pin
# edges facing a channel. The steering columns face the MAC array, which is
# sized for its cells. East of them the power unit gets a strip of its own,
# and the group stands as near the die centre as the strips allow.
set steer_column [expr {4*$steer_height + 3*$macro_gap}]
set array_width  [expr {$array_area / ($array_density * $steer_column)}]
set power_width  [expr {$power_area / ($array_density * $steer_column)}]
set centre_width [expr {2*$steer_width + $array_width}]
set west_end     [expr {$core_x0 + 2*$tap_width + $tap_channel}]
set east_start   [expr {$core_x1 - 2*$map_width - $map_channel}]
set least_gap    [expr {2*$macro_halo}]
set centre_x     [expr {$die_width/2 - $centre_width/2}]
set centre_x     [expr {min($centre_x, $east_start - $least_gap - $power_width - $centre_width)}]
set centre_x     [expr {max($centre_x, $west_end + $least_gap)}]
if {$centre_x + $centre_width + $least_gap > $east_start} {
    error "macro columns overlap: the core is too narrow for the channels and the MAC array"
}

set column_x [dict create \
    tap_half0  $core_x0 \
    tap_half1  [expr {$core_x0 + $tap_width + $tap_channel}] \
    steer_west $centre_x \
    steer_east [expr {$centre_x + $steer_width + $array_width}] \
    map_west   $east_start \
    map_east   [expr {$core_x1 - $map_width}]]

dict for {column x} $column_x {
    dict set column_x $column [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $macro_grid_x]}]
}
puts [format "Floorplan: gaps of %.2f um west and %.2f um east of the steering columns" \
    [expr {[dict get $column_x steer_west] - $west_end}] \
    [expr {$east_start - [dict get $column_x steer_east] - $steer_width}]]
puts [format "Floorplan: MAC array %.2f um wide between the steering columns" $array_width]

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

# M7 over the middle third, widened to whole M7 tracks
set keepout_pitch [to_microns [[[[ord::get_db] getTech] findLayer $keepout_layer] getPitch]]
set keepout_x0 [snap_down [expr {[lindex $keepout_span 0] * $die_width}] $keepout_pitch]
set keepout_x1 [expr {[snap_down [expr {[lindex $keepout_span 1] * $die_width}] $keepout_pitch] + $keepout_pitch}]
odb::dbObstruction_create [block] [[[ord::get_db] getTech] findLayer $keepout_layer] \
    [to_dbu $keepout_x0] 0 [to_dbu $keepout_x1] [to_dbu $die_height]
puts [format "Floorplan: %s routing blockage from x %.3f to %.3f um, full height" $keepout_layer $keepout_x0 $keepout_x1]

# Partial placement blockages along each macro pin edge leave room for the
# pin escapes during global placement. The halo itself has no rows.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {[to_microns [$box yMin]] - $macro_halo_y}]
    set y1 [expr {[to_microns [$box yMax]] + $macro_halo_y}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[to_microns [$box xMax]] + $macro_halo}]
        set x1 [expr {$x0 + $pin_strip}]
    } else {
        set x1 [expr {[to_microns [$box xMin]] - $macro_halo}]
        set x0 [expr {$x1 - $pin_strip}]
    }
    create_blockage -region [list $x0 [expr {max($y0, $core_y0)}] $x1 [expr {min($y1, $core_y1)}]] \
        -max_density $pin_strip_density
}

save_stage 1_floorplan
