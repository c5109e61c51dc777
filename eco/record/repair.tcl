# ============================================================================
# repair.tcl   Record ECO, stage 22: timing repair with spare buffers
# ============================================================================

source [file join [file dirname [info script]] .. threshold common.tcl]

set stage $::env(STAGE_NAME)
set repair_corners {SS FF}
read_libraries $repair_corners
read_db $::env(STAGE_IN)
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set ::clock_tree_built 1

# Ends within this many ps of a miss count as misses, at most this many
# fixes a round
set setup_margin 0
set hold_margin 0
set fix_limit 40

# A later round buffers only behind spare gates: behind a spare buffer or
# beside a shielded driver, a second buffer made the worst end worse
set gates_only [expr {[info exists ::env(REPAIR_GATES_ONLY)] && $::env(REPAIR_GATES_ONLY)}]

# ----------------------------------------------------------------------------
# Timing, as the threshold ECO's repair times it
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/${stage}_start.spef
read_parasitics $repair_corners $build_dir/${stage}_start.spef
load_constraints
hold_scan_enable
load_shift_mode $repair_corners
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/${stage}_start.spef
}

proc worst {side} {
    set value 1e9
    foreach scene [sta::scenes] {
        set value [expr {min($value, [worst_slack -$side -scene [$scene name]])}]
    }
    return $value
}

# ----------------------------------------------------------------------------
# Reach of the change
# ----------------------------------------------------------------------------

# The cells that the map stage reconnected: spare cells and the start
# cells whose pins moved
set reach [dict create]
foreach line [read_list $::env(MAP_CELLS)] {
    dict set reach [lindex $line 0] 1
}

proc in_reach {path} {
    global reach
    foreach pin [$path pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && $inst ne "" && [dict exists $reach [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc free_spare {master point} {
    set best ""
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free || [dict exists $::taken [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        return ""
    }
    dict set ::taken [[lindex $best 1] getName] 1
    return [lindex $best 1]
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------

set taken [dict create]
set connect {}
set fixes {}
set index 0

# A spare buffer in front of a load pin: the pin moves to a new net that the
# buffer drives from the pin's old net
proc buffer_load {iterm master why} {
    global connect fixes index
    set buffer [free_spare $master [centre_of $iterm]]
    if {$buffer eq ""} {
        return 0
    }
    set old [$iterm getNet]
    set net_name "[string map {22_rec_ rec_} $::stage]_$index"
    incr index
    lappend connect [list [$buffer getName] A [$old getName]] [list [$buffer getName] Y $net_name] \
        [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name]
    lappend fixes "[$buffer getName] before [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $why"
    return 1
}

# A spare buffer behind a driver: the driver moves to a new net that feeds
# the buffer, which drives the old net's loads
proc buffer_driver {iterm master why} {
    global connect fixes index
    set buffer [free_spare $master [centre_of $iterm]]
    if {$buffer eq ""} {
        return 0
    }
    set old [$iterm getNet]
    set net_name "[string map {22_rec_ rec_} $::stage]_$index"
    incr index
    lappend connect [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name] \
        [list [$buffer getName] A $net_name] [list [$buffer getName] Y [$old getName]]
    lappend fixes "[$buffer getName] after [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $why"
    return 1
}

# A spare buffer beside the driver of a start net that the change gave new
# loads: those loads move to a new net that the buffer drives, so that the
# start net's own paths no longer see their wire. No spare stands nearer
# than some 20 um to some drivers, so the buffer's own wire still loads the
# net: where one of the net's own loads has less setup slack (ps) than
# this, its other loads with as much or more move behind the buffer too,
# leaving the driver its binding loads. Scan and clock pins stay. Own
# loads move only behind a shield whose new loads lie within this many um of
# the driver: a shield that reached 209 um, on the reset tree, needed a
# second buffer for its slew, and its own loads then missed setup by 4 ps.
set transfer_slack 100.0
set transfer_reach 150.0

proc own_loads {net reach} {
    if {$reach > [to_dbu $::transfer_reach]} {
        return {}
    }
    set moves {}
    set binding 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin_name in {SI SE CLK}} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {[string is double -strict $slack] && $slack < $::transfer_slack} {
            set binding 1
            continue
        }
        lappend moves [list [[$iterm getInst] getName] $pin_name]
    }
    if {!$binding} {
        return {}
    }
    return $moves
}

proc shield {net why} {
    global connect fixes index gained
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return 0
    }
    set buffer [free_spare BUFx4_ASAP7_75t_L [centre_of $driver]]
    if {$buffer eq ""} {
        return 0
    }
    set net_name "[string map {22_rec_ rec_} $::stage]_$index"
    incr index
    lappend connect [list [$buffer getName] A [$net getName]] [list [$buffer getName] Y $net_name]
    set moved 0
    foreach load [dict get $gained [$net getName]] {
        lassign $load inst_name pin
        set iterm [[[block] findInst $inst_name] findITerm $pin]
        if {[$iterm getNet] eq $net} {
            lappend connect [list $inst_name $pin $net_name]
            incr moved
        }
    }
    if {!$moved} {
        return 0
    }
    lassign [centre_of $driver] dx dy
    set reach 0
    foreach load [dict get $gained [$net getName]] {
        lassign [centre_of [[[block] findInst [lindex $load 0]] findITerm [lindex $load 1]]] lx ly
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
    }
    set own [own_loads $net $reach]
    foreach load $own {
        lassign $load inst_name pin
        lappend connect [list $inst_name $pin $net_name]
    }
    set also ""
    if {[llength $own]} {
        set also " and [llength $own] of its own loads"
    }
    lappend fixes "[$buffer getName] shields [$net getName] from [llength [dict get $gained [$net getName]]] new loads$also: $why"
    return 1
}

# The spare cells' pins that joined start nets in the map stage
set gained [dict create]
foreach line [read_list $::env(MAP_GAINED)] {
    lassign $line net_name inst_name pin
    if {[string match spare_* $inst_name]} {
        dict lappend gained $net_name [list $inst_name $pin]
    }
}

set before_setup [worst max]
set before_hold [worst min]
puts [format "Record ECO: before repair, worst setup slack %.1f ps, worst hold slack %.1f ps" $before_setup $before_hold]

set done_pins [dict create]

# Hold: a spare buffer before the end
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $hold_margin -sort_by_slack] {
    if {[llength $fixes] >= $fix_limit} {
        break
    }
    set path [$path_end path]
    if {![in_reach $path]} {
        continue
    }
    set pin [$path_end pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [dict exists $done_pins [$iterm getName]]} {
        continue
    }
    dict set done_pins [$iterm getName] 1
    buffer_load $iterm BUFx2_ASAP7_75t_L [format "hold %.1f ps" [expr {[$path_end slack] * 1e12}]]
}

# Setup: a strong spare buffer behind the reconnected driver on the path
# whose net spans the most
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
    if {[llength $fixes] >= $fix_limit} {
        break
    }
    set path [$path_end path]

    # The longest new wire on the path takes the buffer: a net that a
    # reconnected cell drives gets it behind its driver, and a start net that
    # the change gave new loads gets one beside its driver for those loads
    set best ""
    foreach pin [$path pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK" || [dict exists $done_pins [$iterm getName]]} {
            continue
        }
        if {[dict exists $reach [[$iterm getInst] getName]]} {
            if {$gates_only && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set length [span $net]
            set kind driver
        } elseif {!$gates_only && [dict exists $gained [$net getName]]} {
            lassign [centre_of $iterm] dx dy
            set length 0
            foreach load [dict get $gained [$net getName]] {
                set other [[[block] findInst [lindex $load 0]] findITerm [lindex $load 1]]
                if {[$other getNet] eq $net} {
                    lassign [centre_of $other] lx ly
                    set length [expr {max($length, abs($lx - $dx) + abs($ly - $dy))}]
                }
            }
            set kind shield
        } else {
            continue
        }
        if {$length >= [to_dbu 20.0] && ($best eq "" || $length > [lindex $best 0])} {
            set best [list $length $iterm $kind]
        }
    }
    if {$best eq ""} {
        continue
    }
    lassign $best length iterm kind
    dict set done_pins [$iterm getName] 1
    set why [format "setup %.1f ps at %s, new wire over %.1f um" [expr {[$path_end slack] * 1e12}] \
                 [get_full_name [$path_end pin]] [to_microns $length]]
    if {$kind eq "driver"} {
        buffer_driver $iterm BUFx4_ASAP7_75t_L $why
    } else {
        shield [$iterm getNet] $why
    }
}

# Slew: the net that misses takes a strong spare buffer, behind its driver
# when a reconnected cell drives it, or beside a start driver for the new
# loads that the change gave it. The AHB read path has the slack that the
# setup repair looks for, and still missed the slew limit on a new load.
# The limit is taken with the routed repair's share in hand, since
# sign-off's extraction read a new load 6% over the flow's figure.
set_max_transition [expr {$slew_limit * (100 - $routed_slew_margin) / 100.0}] [current_design]
free_scan_enable
with_output_to_variable slews { report_check_types -max_slew -violators }
hold_scan_enable
foreach line [split $slews \n] {
    if {[llength $fixes] >= $fix_limit} {
        break
    }
    if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)} $line -> pin_name slew slack]} {
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "" || [dict exists $done_pins [$driver getName]]} {
        continue
    }
    dict set done_pins [$driver getName] 1
    set why "slew $slew ps at $pin_name"
    if {[dict exists $reach [[$driver getInst] getName]]} {
        buffer_driver $driver BUFx4_ASAP7_75t_L $why
    } elseif {[dict exists $gained [$net getName]]} {
        shield $net $why
    }
}

foreach fix $fixes {
    puts "Record ECO: $fix"
}
puts "Record ECO: [llength $fixes] fixes with spare buffers"

# ----------------------------------------------------------------------------
# Reconnection, as the map stage does it
# ----------------------------------------------------------------------------

set touched {}
set cells {}
set created [dict create]
foreach entry $connect {
    lassign $entry inst_name pin net_name
    set inst [[block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
        dict set created $net_name 1
    } elseif {[string match "[string map {22_rec_ rec_} $stage]_*" $net_name] && ![dict exists $created $net_name]} {
        error "the new net $net_name is in the database already"
    }
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
        lappend touched [$old getName]
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
    lappend touched $net_name
    lappend cells $inst_name
}
set touched [lsort -unique $touched]
set unrouted [unroute_nets [lmap name $touched { [block] findNet $name }]]
puts "Record ECO: [llength $touched] nets with changed pins, [llength $unrouted] of them had wires"
# Every reconnected cell, for the change report, and this stage's spare
# cells, whose pins the route makes reachable. A start cell whose pin moves
# to another net had a wire on that pin, which its old net's unrouting
# frees: releasing the wires over such pins too rerouted 158 nets in the
# peak unit's threshold logic, and a path through them lost 25 ps. Pins
# that the route can't reach still release the held nets that block them.
write_list $build_dir/${stage}_cells.txt [lsort -unique [concat [read_list $::env(MAP_CELLS)] $cells]]
write_list $build_dir/${stage}_route_cells.txt [lsort -unique [lsearch -all -inline -glob $cells spare_*]]
write_list $build_dir/${stage}_fixes.txt $fixes
save_stage ${stage}_open
