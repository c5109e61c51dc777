# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) ||
            ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_domain {net} {
    global scan_domain_of_net
    if {[dict exists $scan_domain_of_net $net]} {
        return [dict get $scan_domain_of_net $net]
    }
    set domain ""
    foreach bterm [$net getBTerms] {
        set domain [$bterm getName]
    }
    set driver [net_driver $net]
    if {$domain eq "" && $driver ne ""} {
        set inst [$driver getInst]
        set inputs [signal_pins $inst input]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set domain [clock_domain [[clock_pin $inst] getNet]]
        } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
            set domain [clock_domain [[lindex $inputs 0] getNet]]
        }
    }
    dict set scan_domain_of_net $net $domain
    return $domain
}

proc register_domain {inst} {
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        return ""
    }
    return [clock_domain [$pin getNet]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

# Domains of the registers within a few gates ahead of a pin
proc fanin_domains {net depth} {
    set domains {}
    set driver [net_driver $net]
    if {$driver eq ""} {
        return $domains
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [list [register_domain $inst]]
    }
    if {$depth == 0} {
        return $domains
    }
    foreach input [signal_pins $inst input] {
        if {[$input getNet] ne "NULL"} {
            lappend domains {*}[fanin_domains [$input getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $domains]
}

# Registers within a few gates behind a net
proc fanout_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] ni {SI SE}} {
                lappend found $inst
            }
        } elseif {$depth > 0} {
            foreach output [signal_pins $inst output] {
                if {[$output getNet] ne "NULL"} {
                    lappend found {*}[fanout_registers [$output getNet] [expr {$depth - 1}]]
                }
            }
        } else {
            lappend found $inst
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found port
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Chain elements
# ----------------------------------------------------------------------------

# An element is a flop, or a synchronizer's first stage with the one flop it
# feeds, so that the first stage drives nothing but the next stage. A flop
# that takes data from the other clock never ends a chain.
proc scan_elements {} {
    global scan_twin_pattern
    set flops {}
    foreach inst [[block] getInsts] {
        if {[regexp $scan_twin_pattern [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    set elements {}
    set paired {}
    set receivers {}
    foreach inst $flops {
        set domain [register_domain $inst]
        if {$domain eq ""} {
            error "no clock port found behind [$inst getName]"
        }
        set sources [fanin_domains [[$inst findITerm D] getNet] 4]
        if {[llength [lsearch -all -inline -not -exact $sources $domain]]} {
            dict set receivers $inst $domain
        }
    }

    dict for {inst domain} $receivers {
        set next [fanout_registers [[$inst findITerm QN] getNet] 2]
        if {[llength $next] == 1 && $next ne "port" && ![dict exists $paired $next] &&
            ![dict exists $receivers $next] && [regexp $scan_twin_pattern [[$next getMaster] getName]] &&
            [register_domain $next] eq $domain} {
            dict set paired $inst $next
            dict set paired $next $inst
        }
    }

    foreach inst $flops {
        set domain [register_domain $inst]
        if {[dict exists $paired $inst]} {
            if {![dict exists $receivers $inst]} {
                continue
            }
            set members [list $inst [dict get $paired $inst]]
        } else {
            set members [list $inst]
        }
        lassign [$inst getLocation] x y
        set ends_ok [expr {![dict exists $receivers [lindex $members end]]}]
        lappend elements [dict create domain $domain members $members x $x y $y ends_ok $ends_ok]
    }
    puts "Scan stitch: [llength $flops] scan flops, [dict size $receivers] take data from the other clock,\
        [expr {[dict size $paired] / 2}] synchronizer pairs kept together"
    return $elements
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

proc element_size {element} {
    return [llength [dict get $element members]]
}

# Snake through bands of rows, north to south or back
proc snake {elements band downward} {
    set keyed {}
    foreach element $elements {
        set row [expr {int(floor([dict get $element y] / $band))}]
        lappend keyed [list $row [dict get $element x] $element]
    }
    set sorted {}
    set rows [lsort -integer -unique [lmap entry $keyed { lindex $entry 0 }]]
    if {$downward} {
        set rows [lreverse $rows]
    }
    set forward 1
    foreach row $rows {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
        foreach entry $members {
            lappend sorted [lindex $entry 2]
        }
        set forward [expr {!$forward}]
    }
    return $sorted
}

# Strips of equal flop count from west to east; each chain runs down the
# west half of its strip and back up the east half, so that both ends lie
# near the scan ports on the north edge
proc order_chains {elements count band} {
    set keyed [lmap element $elements { list [dict get $element x] $element }]
    set elements [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
    set total 0
    foreach element $elements {
        incr total [element_size $element]
    }

    set chains {}
    set strip {}
    set filled 0
    set index 0
    foreach element $elements {
        lappend strip $element
        incr filled [element_size $element]
        if {$index < $count - 1 && $filled >= round(double($total) * ($index + 1) / $count)} {
            lappend chains $strip
            set strip {}
            incr index
        }
    }
    lappend chains $strip

    set ordered {}
    foreach strip $chains {
        set xs [lsort -real [lmap element $strip { dict get $element x }]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set west {}
        set east {}
        foreach element $strip {
            if {[dict get $element x] < $middle} {
                lappend west $element
            } else {
                lappend east $element
            }
        }
        set chain [concat [snake $west $band 1] [snake $east $band 0]]

        # A flop that takes data from the other clock must not be last
        if {![dict get [lindex $chain end] ends_ok]} {
            for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
                if {[dict get [lindex $chain $i] ends_ok]} {
                    set last [lindex $chain $i]
                    set chain [lreplace $chain $i $i]
                    lappend chain $last
                    break
                }
            }
            if {![dict get [lindex $chain end] ends_ok]} {
                error "a scan chain has no flop that may end it"
            }
        }
        lappend ordered $chain
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Buffers, inverters and tie cells left without loads are removed
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set inputs [signal_pins $inst input]
        if {[llength [signal_pins $inst output]] == 1 && [llength $inputs] <= 1 &&
            ![[$inst getMaster] isSequential]} {
            set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
            odb::dbInst_destroy $inst
            if {$upstream ne "NULL"} {
                remove_dead_drivers $upstream
            }
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

proc stitch_chain {index chain} {
    set previous [port_net "scan_in\[$index\]"]
    set flops {}
    foreach element $chain {
        foreach inst [dict get $element members] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            lappend flops [$inst getName]
        }
    }

    set port [[block] findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    return $flops
}

proc stitch_scan_chains {} {
    global scan_chains scan_domain_of_net scan_twin scan_twin_pattern row_height
    set scan_domain_of_net {}
    set scan_twin_pattern "^[format $scan_twin {[0-9]} {S?L}]\$"

    set elements [scan_elements]
    foreach element $elements {
        if {[dict get $element domain] ni [dict keys $scan_chains]} {
            error "scan flops on [dict get $element domain], which has no chain"
        }
    }

    set band [to_dbu [expr {8 * $row_height}]]
    set lines {}
    dict for {domain ports} $scan_chains {
        set members [lmap element $elements {
            if {[dict get $element domain] ne $domain} continue
            set element
        }]
        set chains [order_chains $members [llength $ports] $band]
        foreach index $ports chain $chains {
            set flops [stitch_chain $index $chain]
            puts [format "Scan stitch: chain %d on %-10s %5d flops" $index $domain [llength $flops]]
            lappend lines [format "%-5d %-10s %6d  %s  %s" $index $domain [llength $flops] \
                [lindex $flops 0] [lindex $flops end]]
        }
    }
    write_chain_report $lines
}

# Chain list for the scan shift check, first flop next to scan_in and
# last flop next to scan_out
proc write_chain_report {lines} {
    global report_dir
    set file [open $report_dir/5_scan_chains.rpt w]
    puts $file [format "%-5s %-10s %6s  %s  %s" chain domain flops first last]
    foreach line $lines {
        puts $file $line
    }
    close $file
}
