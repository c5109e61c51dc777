# ============================================================================
# risk_paths.tcl   Setup slack and routes of the wide macro paths
# ============================================================================

# Run in openroad with RISK_DEF, RISK_KIT, RISK_RULES and RISK_SPEF_OUT set
# (RISK_SPEF reads parasitics instead of extracting them). Exits 1 when a
# group can't be timed or its worst path has no routed net.

source [file join [file dirname [info script]] timing_session.tcl]

foreach name {RISK_DEF RISK_KIT RISK_RULES RISK_SPEF_OUT FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef_in [expr {[info exists ::env(RISK_SPEF)] ? $::env(RISK_SPEF) : ""}]
set corner  $timing_corner

set parasitics [load_timing_session $::env(RISK_DEF) $::env(RISK_KIT) $corner \
                    $::env(RISK_RULES) $spef_in $::env(RISK_SPEF_OUT)]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Start pins are register or macro clock pins, ends are register D pins,
# each matched by its full name. The tap broadcast starts at the tap RAMs
# and at the sample select register, which together drive the broadcast
# word.
set path_groups {
    coefficient_bus {
        {^u_steer_store\.u_steer_ram\[\d+\]\.u_steer_ram\.u_ram/}
        {^u_lane\[\d+\]\.u_lane\.operand_coef_(re|im)\[\d+\]\S*/D$}
    }
    tap_broadcast {
        {^u_tap_path\.(u_tap_ram\[\d+\]\.u_tap_ram\.u_ram|sample_select\[\d+\]\S*)/}
        {^u_lane\[\d+\]\.u_lane\.operand_tap_(re|im)\[\d+\]\S*/D$}
    }
    map_read {
        {^u_power\.u_map_ram\[\d+\]\.u_map_ram\.u_ram/}
        {^u_peak\.word\[\d+\]\S*/D$}
    }
}

proc pins_matching {pins pattern} {
    set found {}
    foreach pin $pins {
        if {[regexp $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Routed length by layer
# ----------------------------------------------------------------------------

# Centre-line length of each wire segment, by layer, in um. Vias add none.
proc layer_lengths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set lengths {}
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set step  [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[odb::dbWirePathItr_getNextShape $paths $step]} {
            set point [odb::dbWirePathShape_point_get $step]
            set shape [odb::dbWirePathShape_shape_get $step]
            if {![$shape isVia]} {
                set layer [[odb::dbWirePathShape_layer_get $step] getName]
                set length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
                dict incr lengths $layer $length
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
    set microns {}
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {layer length} $lengths {
        dict set microns $layer [expr {double($length) / $unit}]
    }
    return $microns
}

proc total {lengths} {
    tcl::mathop::+ 0.0 {*}[dict values $lengths]
}

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------

set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set route_layers {M2 M3 M4 M5 M6 M7}
set results {}

dict for {group patterns} $path_groups {
    lassign $patterns from_pattern to_pattern
    set from [pins_matching $clock_pins $from_pattern]
    set to   [pins_matching $data_pins $to_pattern]
    if {![llength $from] || ![llength $to]} {
        fail "$group matches [llength $from] start and [llength $to] end pins"
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "$group has no timed path"
    }
    set worst [lindex $ends 0]

    # Nets of the worst path, from each driver pin on it
    set nets {}
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set longest ""
    set longest_lengths {}
    foreach net $nets {
        set lengths [layer_lengths $net]
        if {$longest eq "" || [total $lengths] > [total $longest_lengths]} {
            set longest $net
            set longest_lengths $lengths
        }
    }
    if {$longest eq "" || [total $longest_lengths] == 0} {
        fail "the worst $group path has no routed net"
    }

    # The next search frees this path, so the report is taken now
    set start_pin [get_property $worst startpoint]
    set end_pin   [get_property $worst endpoint]
    dict set results $group [dict create \
        ends [llength $to] starts [llength $from] nets $nets \
        slack [get_property $worst slack] \
        start [get_full_name $start_pin] end [get_full_name $end_pin] \
        net [$longest getName] lengths $longest_lengths]
    with_output_to_variable text [list report_checks -path_delay max -through $start_pin -to $end_pin \
        -format full_clock_expanded -fields {cap slew fanout} -digits 1]
    dict set results $group report $text
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Risk paths of $::env(RISK_DEF) at $corner, Liberty from $::env(RISK_KIT), parasitics $parasitics"
puts ""
puts [format "%-16s %6s %5s %9s  %s" group ends starts "slack ps" "worst path"]
dict for {group result} $results {
    puts [format "%-16s %6d %5d %9.1f  %s to %s" $group [dict get $result ends] [dict get $result starts] \
        [dict get $result slack] [dict get $result start] [dict get $result end]]
}

puts ""
puts "Longest net of each worst path, share of its routed length by layer"
puts ""
puts [format "%-16s %-34s %9s %6s %6s %6s %6s %6s %6s" group net "length um" {*}$route_layers]
dict for {group result} $results {
    set lengths [dict get $result lengths]
    set length [total $lengths]
    set shares {}
    foreach layer $route_layers {
        lappend shares [expr {[dict exists $lengths $layer] ? 100.0 * [dict get $lengths $layer] / $length : 0.0}]
    }
    puts [format "%-16s %-34s %9.1f %5.1f%% %5.1f%% %5.1f%% %5.1f%% %5.1f%% %5.1f%%" \
        $group [dict get $result net] $length {*}$shares]
}

puts ""
puts "Routed length of every net on the worst paths"
dict for {group result} $results {
    puts ""
    puts "$group"
    foreach net [dict get $result nets] {
        set lengths [layer_lengths $net]
        set layers {}
        foreach layer $route_layers {
            if {[dict exists $lengths $layer]} {
                lappend layers [format "%s %.1f" $layer [dict get $lengths $layer]]
            }
        }
        puts [format "  %-34s %9.1f um  %s" [$net getName] [total $lengths] [join $layers ", "]]
    }
}

dict for {group result} $results {
    puts ""
    puts "==== Worst $group path at $corner"
    puts ""
    puts [dict get $result report]
}
