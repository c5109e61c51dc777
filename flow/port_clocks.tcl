# ============================================================================
# port_clocks.tcl   Port registers and their clock arrivals
# ============================================================================

# Rising-edge clock arrival at a pin, midway between early and late, as
# {clock ps}, or empty where no clock reaches it. The report command goes in
# with its values, because it runs outside the calling procedure.
proc port_clock_arrival {pin {scene ""}} {
    set command [list report_arrival -digits 3]
    if {$scene ne ""} {
        lappend command -scene $scene
    }
    lappend command $pin
    with_output_to_variable text $command
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [list $clock [expr {($early + $late) / 2}]]
}

proc port_clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set found [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $found]} {
            return $found
        }
    }
    return ""
}

# A clock sink of the tree: a flop, neither a macro nor a clock gate
proc is_port_sink {pin} {
    global macro_masters
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
        return 0
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return 0
        }
    }
    return 1
}

# Register clock pins of each port group, by group name. An input group
# counts the registers that take its ports by a timed check without a path
# delay exception, an output group those that start a path to its ports.
proc port_register_groups {} {
    global port_groups
    set found {}
    dict for {group entry} $port_groups {
        lassign $entry direction patterns
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            error "port group $group matches no port"
        }
        set pins {}
        if {$direction eq "in"} {
            set ends [find_timing_paths -from $ports -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_path_delay] || ![$end is_check]} {
                    continue
                }
                set pin [port_clock_pin [$end pin]]
                if {$pin ne "" && [is_port_sink $pin]} {
                    dict set pins [get_full_name $pin] 1
                }
            }
        } else {
            foreach pin [get_fanin -to $ports -flat -startpoints_only] {
                if {[string first / [get_full_name $pin]] >= 0 && [is_port_sink $pin]} {
                    dict set pins [get_full_name $pin] 1
                }
            }
        }
        dict set found $group [dict keys $pins]
    }
    return $found
}

# Arrival of every port register against its clock's mean at one scene, as
# {group {pin {clock offset}}}
proc port_register_offsets {groups means {scene ""}} {
    set offsets {}
    dict for {group pins} $groups {
        dict set offsets $group {}
        foreach pin $pins {
            set found [port_clock_arrival [get_pins $pin] $scene]
            if {$found eq ""} {
                continue
            }
            lassign $found clock arrival
            dict set offsets $group $pin [list $clock [expr {$arrival - [dict get $means $clock]}]]
        }
    }
    return $offsets
}

# One line a group and clock: registers, earliest and latest offset
proc report_port_offsets {offsets bars} {
    puts [format "%-14s %-11s %9s %9s %9s %7s %9s" group clock registers "early ps" "late ps" over "bar ps"]
    dict for {group pins} $offsets {
        set by_clock {}
        dict for {pin entry} $pins {
            lassign $entry clock offset
            dict lappend by_clock $clock $offset
        }
        if {![dict size $by_clock]} {
            puts [format "%-14s %-11s %9d" $group - 0]
            continue
        }
        dict for {clock values} $by_clock {
            set bar [dict get $bars $clock]
            set over 0
            foreach value $values {
                if {abs($value) > $bar} {
                    incr over
                }
            }
            puts [format "%-14s %-11s %9d %9.1f %9.1f %7d %9.1f" $group $clock [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $bar]
        }
    }
}

proc clock_means {corner} {
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
    }
    return $means
}

proc clock_bars {} {
    global port_skew_share port_skew_floor
    set bars {}
    foreach clock [all_clocks] {
        dict set bars [get_name $clock] [expr {max($port_skew_share * [get_property $clock period], $port_skew_floor)}]
    }
    return $bars
}

# Offsets of the port registers at the session's corner, and the count of
# those beyond the limit
proc report_port_registers {groups} {
    set corner $::loaded_corner
    set bars [clock_bars]
    set over 0
    puts "\n==== Port registers at $corner, offset from the mean register arrival\n"
    set offsets [port_register_offsets $groups [clock_means $corner] $corner]
    report_port_offsets $offsets $bars
    dict for {group pins} $offsets {
        dict for {pin entry} $pins {
            lassign $entry clock offset
            if {abs($offset) > [dict get $bars $clock]} {
                puts [format "  over: %s %.1f ps at %s" $pin $offset $corner]
                incr over
            }
        }
    }
    return $over
}
