# ============================================================================
# clock_tree_dump.tcl   Clock nets and sink arrivals of a routed layout
# ============================================================================

# Run in openroad with TREE_DEF, TREE_KIT, TREE_RULES, TREE_CORNER and
# TREE_OUT (a folder) set. Writes the extracted SPEF, the clock nets with
# their pins, and the rising clock arrival of every register and macro
# clock pin. Exits 1 when the layout has no wires or no sink can be timed.

source [file join [file dirname [info script]] timing_session.tcl]

foreach name {TREE_DEF TREE_KIT TREE_RULES TREE_CORNER TREE_OUT FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set out    $::env(TREE_OUT)
set corner $::env(TREE_CORNER)
file mkdir $out

set parasitics [load_timing_session $::env(TREE_DEF) $::env(TREE_KIT) $corner \
                    $::env(TREE_RULES) "" $out/parasitics.spef]

set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {!$wired} {
    fail "$::env(TREE_DEF) has no routed net"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Early and late rising arrival at a pin, or empty when no clock reaches it
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [list $clock $early $late]
}

proc is_clock_gate {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flip-flop and macro clock pins. Clock gates pass the clock on, so they
# are nodes of the tree and not sinks.
set sinks [dict create]
set untimed 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[is_clock_gate $cell]} {
        continue
    }
    set found [clock_arrival $pin]
    if {$found eq ""} {
        incr untimed
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        fail "no database pin for [get_full_name $pin]"
    }
    dict set sinks [iterm_name $iterm] [concat $found [list [[$iterm getNet] getName]]]
}
if {![dict size $sinks]} {
    fail "no register clock pin has a propagated arrival"
}

set channel [open $out/sinks.tsv w]
puts $channel "# pin\tclock\tearly_ps\tlate_ps"
dict for {pin found} $sinks {
    puts $channel [join [concat [list $pin] [lrange $found 0 2]] \t]
}
puts $channel "# end [dict size $sinks]"
close $channel

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# A clock net is one the database marks CLOCK or one that reaches a sink;
# each is written with its driver, the driver's master and clock arrival,
# and every pin with its cell's master
set sink_nets [dict create]
dict for {pin found} $sinks {
    dict set sink_nets [lindex $found 3] 1
}

set channel [open $out/nets.tsv w]
puts $channel "# net\tdriver\tdriver_master\tsinks\tearly_ps\tlate_ps\tpins"
set count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" && ![dict exists $sink_nets $name]} {
        continue
    }
    set driver "-"
    set master "-"
    set pins {}
    set sink_count 0
    foreach iterm [$net getITerms] {
        set pin [iterm_name $iterm]
        if {[$iterm isOutputSignal]} {
            set driver $pin
            set master [[[$iterm getInst] getMaster] getName]
        } else {
            lappend pins "$pin:[[[$iterm getInst] getMaster] getName]"
            if {[dict exists $sinks $pin]} {
                incr sink_count
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[$bterm getName]"
            set master port
        } else {
            lappend pins "port:[$bterm getName]:port"
        }
    }
    set early "-"
    set late  "-"
    if {[string match */* $driver]} {
        set sta_pin [get_pins -quiet $driver]
        set found [expr {[llength $sta_pin] ? [clock_arrival $sta_pin] : ""}]
        if {$found ne ""} {
            lassign $found clock early late
        }
    }
    puts $channel [join [list $name $driver $master $sink_count $early $late [join [lsort $pins] " "]] \t]
    incr count
}
puts $channel "# end $count"
close $channel

set channel [open $out/session.txt w]
puts $channel "def $::env(TREE_DEF)"
puts $channel "kit $::env(TREE_KIT)"
puts $channel "corner $corner"
puts $channel "parasitics $parasitics"
puts $channel "clock_nets $count"
puts $channel "sinks [dict size $sinks]"
puts $channel "untimed_register_clock_pins $untimed"
close $channel
puts "Clock tree dump: $count clock nets, [dict size $sinks] sinks ($untimed register clock pins untimed) at $corner in $out"
