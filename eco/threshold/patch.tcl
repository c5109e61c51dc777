# ============================================================================
# patch.tcl   Threshold ECO, stage 13: the changed cones into the start database
# ============================================================================
#
# Reads the start database (release 1.1 after the kit ECO) and the patch
# that eco/threshold/cone_diff.py wrote, adds the copied gates and the new
# registers as scan flip-flops, gives the changed end points their new
# cones, removes the gates that lose all their loads, places the new cells
# in free sites beside their fan-in with every start cell locked, hangs
# each new register on the clock net and scan enable of its nearest
# neighbour on the same clock gate or port and stitches it into that
# neighbour's chain after it. The wires of every net whose pins changed are
# removed for the route stage.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. .. flow scan_stitch.tcl]

set stage 13_thr_patch
load_eco_stage $::env(ECO_START) $setup_corner
source $::env(PATCH_FILE)

set start_state [cell_state]
set start_cells [dict size $start_state]

# Pins of every net, to tell the nets that end the patch as they began
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
set start_pins [dict create]
foreach net [[block] getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
puts "Threshold ECO: start database with $start_cells cells (fill left out)"

remove_fillers

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "the kit has no cell $name"
    }
    return $master
}

# Nets whose pins change, for the route stage, and nets that lose a load,
# for the sweep
set touched {}
set lost {}

# ----------------------------------------------------------------------------
# New nets, gates and registers
# ----------------------------------------------------------------------------

foreach name $patch_nets {
    if {[[block] findNet $name] ne "NULL"} {
        error "net $name is already in the database"
    }
    odb::dbNet_create [block] $name
}

proc connect {inst pin net_name} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect [find_net $net_name]
    lappend touched $net_name
}

set added {}
foreach entry $patch_gates {
    lassign $entry name master pins source
    if {[[block] findInst $name] ne "NULL"} {
        error "instance $name is already in the database"
    }
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    lappend added $inst
}

set new_registers {}
set register_roots [dict create]
foreach entry $patch_registers {
    lassign $entry name master pins root
    if {[[block] findInst $name] ne "NULL"} {
        error "register $name is already in the database"
    }
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    lappend added $inst
    lappend new_registers $inst
    dict set register_roots $inst $root
}
puts "Threshold ECO: [llength $patch_gates] gates and [llength $new_registers] registers added"

# ----------------------------------------------------------------------------
# Changed end points
# ----------------------------------------------------------------------------

# A register input takes its new cone directly. An output port keeps the
# buffer that drives it, whose input takes the new cone.
set rewired {}
foreach entry $patch_rewire {
    lassign $entry kind where net_name
    if {$kind eq "pin"} {
        set slash [string last / $where]
        set inst [find_inst [string range $where 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $where [expr {$slash + 1}] end]]
    } else {
        set bterm [[block] findBTerm $where]
        if {$bterm eq "NULL"} {
            error "no port $where"
        }
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "port $where is not driven by a buffer"
        }
        set iterm [[$driver getInst] findITerm A]
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    lappend lost $old
    lappend touched $old
    $iterm connect [find_net $net_name]
    lappend touched $net_name
    lappend rewired "$kind $where"
}
puts "Threshold ECO: [llength $rewired] end points take their new cones"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate whose every output has lost all its loads is removed, and so on
# up its inputs. Registers, macros, clock gates, the clock tree, taps and
# the supply stay; a tie cell goes only when nothing reads it.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne "" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
proc sweep {name} {
    global removed touched
    set net [[block] findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        return
    }
    set driver [net_driver $net]
    if {$driver ne "" && [removable [$driver getInst]]} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set other [signal_net $iterm]
            if {$other ne "" && $other ne $net && [$iterm isOutputSignal] && [has_loads $other]} {
                return
            }
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [signal_net $iterm]
            if {$other ne "" && [$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach other $inputs {
            lappend touched $other
            sweep $other
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

foreach net [lsort -unique $lost] {
    sweep $net
}
puts "Threshold ECO: [llength $removed] gates without loads removed"


# ----------------------------------------------------------------------------
# Places beside the fan-in
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each new cell stands at the mean place of the drivers of its inputs,
# counted twice, and of the loads of its outputs, taken together once.
# Places of new cells are found by repeated averaging from those of the
# start cells around them.
set is_new [dict create]
foreach inst $added {
    dict set is_new $inst 1
}
set fanout_weight 1.0
set links [dict create]
foreach inst $added {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne ""} {
                lappend list [list [$driver getInst] 2.0]
            }
        } else {
            set loads [lmap other [$net getITerms] {
                if {![$other isInputSignal] || [$other getInst] eq $inst} continue
                $other getInst
            }]
            foreach load $loads {
                lappend list [list $load [expr {$::fanout_weight / [llength $loads]}]]
            }
        }
    }
    dict set links $inst $list
}

# Links between new cells weigh as much as those to start cells: weighted
# four times and more, the new cones drew together away from their fan-in
# and the estimated worst slack fell from -1.04 to -1.31 ns and worse
set new_link_weight 1.0
set places [dict create]
for {set pass 0} {$pass < 100} {incr pass} {
    foreach inst $added {
        set sx 0.0
        set sy 0.0
        set weight 0.0
        foreach link [dict get $links $inst] {
            lassign $link other w
            if {[dict exists $is_new $other]} {
                if {![dict exists $places $other]} {
                    continue
                }
                lassign [dict get $places $other] x y
                set w [expr {$w * $new_link_weight}]
            } else {
                lassign [centre $other] x y
            }
            set sx [expr {$sx + $w * $x}]
            set sy [expr {$sy + $w * $y}]
            set weight [expr {$weight + $w}]
        }
        if {$weight > 0} {
            dict set places $inst [list [expr {$sx / $weight}] [expr {$sy / $weight}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $places $inst]} {
        error "no place found for [$inst getName]"
    }
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain
# ----------------------------------------------------------------------------

# The clock gate or port behind a register's clock pin, through the tree's
# buffers and inverters
set root_of_net [dict create]
proc clock_root {net} {
    global root_of_net
    if {[dict exists $root_of_net $net]} {
        return [dict get $root_of_net $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    set driver [net_driver $net]
    if {$root eq "" && $driver ne ""} {
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set root [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $name]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        }
    }
    dict set root_of_net $net $root
    return $root
}

# The next scan flop after a flop, with the net on its scan input, or the
# scan output port that the flop drives
proc scan_successor {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                return [list port $index $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set other [$iterm getInst]
            set master [[$other getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $other $net]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [[$other findITerm Y] getNet]
            }
        }
    }
    return ""
}

# The first scan flop after a net, through buffers and inverters, or port
proc scan_successor_net {start} {
    set queue [list $start]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set other [$iterm getInst]
            set master [[$other getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $other $net]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [[$other findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return port
            }
        }
    }
    return port
}

proc chain_of {inst} {
    set steps 0
    while {1} {
        set next [scan_successor $inst]
        if {$next eq ""} {
            error "the chain after [$inst getName] ends nowhere"
        }
        if {[lindex $next 0] eq "port"} {
            return [lindex $next 1]
        }
        set inst [lindex $next 1]
        if {[incr steps] > 100000} {
            error "the chain after [$inst getName] loops"
        }
    }
}

# Start registers by clock root, for the neighbour search: scan flops only
set scan_domain_of_net [dict create]
set by_root [dict create]
foreach inst [[block] getInsts] {
    if {[dict exists $is_new $inst] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
        continue
    }
    dict lappend by_root [clock_root [$clock getNet]] $inst
}

# A neighbour may have a new register after it in its chain unless it is
# a stage of a synchronizer, takes data from the other clock (a
# synchronizer's first stage keeps its second stage next to it) or ends
# its chain
proc may_lead {inst} {
    # the stages of the synchronizers and reset synchronizers keep their
    # chain neighbours
    if {[regexp {(^|\.)u_\w*(sync|reset)\w*\.} [$inst getName]]} {
        return 0
    }
    set domain [register_domain $inst]
    set sources [fanin_domains [[$inst findITerm D] getNet] 4]
    if {[llength [lsearch -all -inline -not -exact $sources $domain]]} {
        return 0
    }
    set next [scan_successor $inst]
    return [expr {$next ne "" && [lindex $next 0] eq "flop"}]
}

# The nearest register on the same clock gate or port, of the same unit
# where it has one
proc unit_of {name} {
    return [lindex [split $name .] 0]
}

# Each new flop takes the clock leaf whose buffer is nearest, and a leaf
# takes at most max_new_sinks of them, so that its slew stays within the
# limit. The nearest start flop's leaf put 17 flops of u_peak on one leaf,
# whose clock pins read 75 ps at TT against 60 ps, and its buffer could
# lie 60 um from a new flop placed beside its fan-in.
set max_new_sinks 2
set new_sinks [dict create]

# The place of the cell that drives a clock leaf
proc leaf_driver_centre {net} {
    global driver_centres
    set name [$net getName]
    if {![dict exists $driver_centres $name]} {
        set place {0 0}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set place [centre [$iterm getInst]]
            }
        }
        dict set driver_centres $name $place
    }
    return [dict get $driver_centres $name]
}
set driver_centres [dict create]

proc nearest_neighbour {inst root} {
    global by_root new_sinks max_new_sinks
    if {![dict exists $by_root $root]} {
        error "no start register on $root for [$inst getName]"
    }
    lassign [centre $inst] x y
    set ranked {}
    foreach other [dict get $by_root $root] {
        lassign [leaf_driver_centre [[$other findITerm CLK] getNet]] ox oy
        lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry $ranked {
        set other [lindex $entry 1]
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {[dict exists $new_sinks $leaf] && [dict get $new_sinks $leaf] >= $max_new_sinks} {
            continue
        }
        if {[may_lead $other]} {
            dict incr new_sinks $leaf
            return $other
        }
    }
    error "no start register on $root may lead [$inst getName] in a chain"
}

# The chains of the start, traced from each scan input, and their domains
# from the start's stitch report
set channel [open $::env(START_CHAINS) r]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set chain_domain [dict create]
set chain_length [dict create]
foreach line [lrange $chain_lines 1 end] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} [string trim $line] -> index domain flops first last]} {
        error "can't read the chain line $line"
    }
    dict set chain_domain $index $domain
    dict set chain_length $index $flops
}
set chain_of_flop [dict create]
dict for {index domain} $chain_domain {
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set found ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set found [$iterm getInst]
            }
        }
        if {$found eq ""} {
            # through the buffers and inverters between two flops
            set next [scan_successor_net $net]
            if {$next eq "port"} {
                break
            }
            set found [lindex $next 0]
        }
        dict set chain_of_flop $found $index
        lappend flops $found
        set after [scan_successor $found]
        if {[lindex $after 0] eq "port"} {
            break
        }
        set net [lindex $after 2]
    }
    if {[llength $flops] != [dict get $chain_length $index]} {
        error "chain $index traces [llength $flops] flops, its report gives [dict get $chain_length $index]"
    }
}

# Each new flop takes the clock net and scan enable of the nearest start
# flop on its clock gate or port
foreach inst $new_registers {
    set neighbour [nearest_neighbour $inst [dict get $register_roots $inst]]
    set clock_net [[$neighbour findITerm CLK] getNet]
    set enable_net [[$neighbour findITerm SE] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    lappend touched [$clock_net getName] [$enable_net getName]
}

# The project's routed check holds the chains of a clock within two flops
# of each other, so the new flops of each clock fill its chains up to even
# lengths. Each new flop goes after the nearest start flop of a chain that
# has room, the flops with most to lose choosing first.
set quota [dict create]
foreach domain [lsort -unique [dict values $chain_domain]] {
    set chains [lmap {index d} $chain_domain { if {$d ne $domain} continue; set index }]
    set count 0
    foreach inst $new_registers {
        if {[register_domain $inst] eq $domain} {
            incr count
        }
    }
    set total $count
    foreach index $chains {
        incr total [dict get $chain_length $index]
    }
    set low [expr {$total / [llength $chains]}]
    set high [expr {$low + ($total % [llength $chains] ? 1 : 0)}]
    set extra [expr {$total % [llength $chains]}]
    # the longest chains take the longer targets
    set ranked [lsort -integer -decreasing -index 1 [lmap index $chains { list $index [dict get $chain_length $index] }]]
    foreach entry $ranked {
        lassign $entry index length
        set target [expr {$extra > 0 ? $high : $low}]
        if {$extra > 0} {
            incr extra -1
        }
        if {$target < $length} {
            error "chain $index is longer than the even length $target of $domain"
        }
        dict set quota $index [expr {$target - $length}]
    }
}

# The nearest start flop of each chain that may have a new flop after it
set chain_places [dict create]
dict for {flop chain} $chain_of_flop {
    dict lappend chain_places $chain [list $flop {*}[centre $flop]]
}
proc nearest_in_chain {inst index} {
    global chain_places
    lassign [centre $inst] x y
    set ranked {}
    foreach entry [dict get $chain_places $index] {
        lassign $entry flop fx fy
        lappend ranked [list $flop [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    foreach entry [lsort -real -index 1 $ranked] {
        if {[may_lead [lindex $entry 0]]} {
            return $entry
        }
    }
    return [list "" 1e18]
}

set choices [dict create]
foreach inst $new_registers {
    set domain [register_domain $inst]
    set options {}
    dict for {index d} $chain_domain {
        if {$d eq $domain} {
            lassign [nearest_in_chain $inst $index] flop distance
            if {$flop ne ""} {
                lappend options [list $index $flop $distance]
            }
        }
    }
    dict set choices $inst [lsort -real -index 2 $options]
}
set leader [dict create]
set left $new_registers
while {[llength $left]} {
    set pick ""
    set pick_regret -1
    foreach inst $left {
        set open [lmap option [dict get $choices $inst] { if {[dict get $quota [lindex $option 0]] <= 0} continue; set option }]
        if {![llength $open]} {
            error "no chain of its clock has room for [$inst getName]"
        }
        set regret [expr {[llength $open] > 1 ? [lindex $open 1 2] - [lindex $open 0 2] : 1e18}]
        if {$regret > $pick_regret} {
            set pick $inst
            set pick_regret $regret
            set pick_option [lindex $open 0]
        }
    }
    dict set leader $pick $pick_option
    dict incr quota [lindex $pick_option 0] -1
    set left [lsearch -all -inline -not -exact $left $pick]
}

set chain_added [dict create]
set register_lines {}
foreach inst $new_registers {
    set root [dict get $register_roots $inst]
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [dict get $leader $inst] chain before distance
    lassign [scan_successor $before] kind next scan_net
    set si [$next findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_net
    lappend touched [$scan_net getName] [[[$inst findITerm QN] getNet] getName]
    dict incr chain_added $chain
    lappend register_lines [format "%-44s chain %d after %-44s %5.1f um, clock %-34s root %s" \
        [$inst getName] $chain [$before getName] [to_microns $distance] [$clock_net getName] $root]
}
global_connect

# ----------------------------------------------------------------------------
# Legal places and wires to route
# ----------------------------------------------------------------------------

# Every start cell is locked, so only the new cells move, each to the
# nearest free sites
legalize $added

# The legalizer takes each new cell to the nearest free sites, one by one,
# so that a chain of new gates can stand spread over the free sites around
# its place. The placement is then improved with the start cells still
# locked, so that only the new cells move. From the mean places alone the
# estimated worst slack of the new compare paths was -1.04 ns, and -0.85 ns
# after the improvement.
proc improve_new_cells {moving} {
    set free [dict create]
    foreach inst $moving {
        dict set free $inst 1
    }
    foreach inst [[block] getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    improve_placement
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}
improve_new_cells $added

# ----------------------------------------------------------------------------
# Clock leaves for new flops far from every leaf buffer
# ----------------------------------------------------------------------------

# A new flop stands beside its fan-in, and where that lies far from every
# leaf buffer of its clock gate, the wire to its clock pin breaks the slew
# limit: with each new flop on the nearest leaf, 12 clock pins of u_peak's
# new flops, 40 to 104 um from their leaf buffers, read up to 110 ps at TT
# against 60 ps. New flops farther than leaf_reach from their leaf buffer
# are gathered in groups of leaf_span, and each group gets a leaf buffer of
# its own, driven from the input net of the nearest leaf buffer of the same
# clock gate, so that it stands at the same level of the tree as its
# sibling leaves. These buffers are the only cells that the ECO adds to the
# clock tree other than flip-flops.
#
# A small tap buffer beside that sibling drives the wire to the new leaf
# buffer at the group's centre, of the sibling's master. With the leaf
# buffer at the centre alone, its input wire, 38.7 um in release 1.2,
# loaded the sibling leaves' net: its capacitance rose from 11.1 to
# 20.8 fF, and at FF the sibling leaf of u_peak.ram_valid arrived 4.6 ps
# later, which took its scan input's hold from +4.8 to +2.2 ps. With the
# leaf buffer beside the sibling, the new flops 49 um away on the base with
# spare cells read 95 ps of clock slew at TT against 60 ps.
set leaf_reach [to_dbu 30.0]
set leaf_cells {}
set leaf_span  [to_dbu 40.0]

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The leaf nets of a clock gate or port: those of its start flops
proc leaf_nets_of {root} {
    global by_root
    set nets [dict create]
    foreach other [dict get $by_root $root] {
        dict set nets [[$other findITerm CLK] getNet] 1
    }
    return [dict keys $nets]
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock net [$net getName] has no driver"
}

set far_by_root [dict create]
foreach inst $new_registers {
    set net [[$inst findITerm CLK] getNet]
    set distance [manhattan [centre $inst] [leaf_driver_centre $net]]
    if {$distance > $leaf_reach} {
        dict lappend far_by_root [dict get $register_roots $inst] $inst
    }
}

set leaf_lines {}
set leaf_index 0
dict for {root far} $far_by_root {
    set left $far
    while {[llength $left]} {
        # A group: the first flop left and every other within leaf_span of it
        set seed_place [centre [lindex $left 0]]
        set group {}
        set rest {}
        foreach inst $left {
            if {[manhattan [centre $inst] $seed_place] <= $leaf_span} {
                lappend group $inst
            } else {
                lappend rest $inst
            }
        }
        set left $rest
        set sx 0.0
        set sy 0.0
        foreach inst $group {
            lassign [centre $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set place [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]

        # The nearest leaf buffer of the same clock gate or port
        set best ""
        foreach net [leaf_nets_of $root] {
            set distance [manhattan $place [leaf_driver_centre $net]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        set sibling [leaf_driver [lindex $best 1]]
        set parent [[$sibling findITerm A] getNet]
        if {$parent eq "NULL"} {
            error "leaf buffer [$sibling getName] has no input net"
        }
        set tap_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
        set master [$sibling getMaster]

        set tap_name "thr_clktap_$leaf_index"
        set tap [odb::dbInst_create [block] $tap_master $tap_name]
        set tap_net [odb::dbNet_create [block] "clknet_thr_tap_$leaf_index"]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $parent
        [$tap findITerm Y] connect $tap_net
        lassign [centre $sibling] bx by
        $tap setLocation [expr {round($bx - [$tap_master getWidth] / 2.0)}] [expr {round($by - [$tap_master getHeight] / 2.0)}]
        $tap setPlacementStatus PLACED

        set name "thr_clkleaf_$leaf_index"
        set buffer [odb::dbInst_create [block] $master $name]
        set leaf [odb::dbNet_create [block] "clknet_thr_leaf_$leaf_index"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $leaf
        $buffer setLocation [expr {round([lindex $place 0] - [$master getWidth] / 2.0)}] \
            [expr {round([lindex $place 1] - [$master getHeight] / 2.0)}]
        $buffer setPlacementStatus PLACED
        lappend touched [$parent getName] [$tap_net getName] [$leaf getName]
        lappend leaf_cells $tap $buffer
        foreach inst $group {
            set old [[$inst findITerm CLK] getNet]
            lappend touched [$old getName]
            [$inst findITerm CLK] connect $leaf
        }
        lappend leaf_lines [format "%-16s %-20s %2d flops at (%.1f, %.1f) um, driven by %s %s from %s beside %s %.1f um away" \
            $name [$master getName] [llength $group] [to_microns [lindex $place 0]] [to_microns [lindex $place 1]] \
            $tap_name [$tap_master getName] [$parent getName] [$sibling getName] [to_microns [lindex $best 0]]]
        incr leaf_index
    }
}
if {$leaf_index} {
    legalize $leaf_cells
}
puts "Threshold ECO: $leaf_index clock leaf buffers added for new flops over [to_microns $leaf_reach] um from their leaf"
foreach line $leaf_lines {
    puts "  $line"
}

# ----------------------------------------------------------------------------
# Repair on the placement
# ----------------------------------------------------------------------------

# The copied gates are the synthesized netlist's, sized for no wire, and the
# start nets that they reuse get loads that their drivers were not sized
# for: a reused INVxp33 drove 21 fF at 780 ps of slew. Setup, slew and load
# are repaired on the placement estimate before the route, with every cell
# and net out of the change's reach held, and the start's flip-flops too,
# as in the repair stages. Without
# this repair the routed patch missed setup by 1.07 ns and the repair
# stages added 486 cells (724 changes in all); with it they started at
# -61 ps and added 69 (610 changes in all).
set_wire_rc -clock -layer $clock_wire_layer
load_constraints
set_dont_use [get_lib_cells -quiet [lmap name [read_banned_cells] { string cat */ $name }]]
hold_scan_enable
estimate_parasitics -placement
report_to ${stage}_timing_placed.rpt {
    puts "Placement estimate at $setup_corner before the repair"
    report_wns -max
    report_tns -max
    report_checks -path_delay max -group_path_count 5 -format end
}

set reach_cells [dict create]
set reach_nets [dict create]
foreach inst $added {
    dict set reach_cells $inst 1
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            continue
        }
        dict set reach_nets $net 1
        foreach other [$net getITerms] {
            dict set reach_cells [$other getInst] 1
        }
    }
}
set held_cells [lmap inst [[block] getInsts] {
    if {([dict exists $reach_cells $inst] && ![start_register $inst $start_state]) || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    set inst
}]
set held_nets [lmap net [[block] getNets] {
    if {[dict exists $reach_nets $net] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    set net
}]
set repair_config [expr {[info exists ::env(THR_REPAIR_CONFIG)] ? $::env(THR_REPAIR_CONFIG) : ""}]
if {$repair_config ne ""} {
    set_opt_config {*}$repair_config
}
# Setup is aimed 25 ps past zero here. At 0 and 10 ps the repair stages
# then upsized start registers for setup, one of which left a scan hop at
# +1.2 to +1.9 ps of hold, and the ECO changed 746 and 755 cells; at 25 ps
# it changed 600, with hold at +5.3 ps at FF.
set pre_margin 25
bar_delay_cells
repair_timing -setup -setup_margin $pre_margin
free_scan_enable
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_scan_enable
repair_timing -setup -setup_margin $pre_margin
free_delay_cells
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Start cells that the repair only moved go back; new and resized cells are
# legalized around them, and the nets of resized start cells are routed
# again
set changed {}
set swapped {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
        continue
    }
    if {![dict exists $start_state $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $start_state $name] master location orient
    if {[swapped_in_place $inst [dict get $start_state $name]]} {
        lappend swapped $inst
    } elseif {$master ne [[$inst getMaster] getName]} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net ne ""} {
                lappend touched [$net getName]
            }
        }
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        $inst setOrient $orient
        $inst setLocation {*}$location
    }
}
legalize $changed
check_placement -verbose
set added [lmap inst $changed { if {[dict exists $start_state [$inst getName]]} continue; set inst }]
set resized [concat [lmap inst $changed { if {![dict exists $start_state [$inst getName]]} continue; $inst getName }] \
                    [lmap inst $swapped { $inst getName }]]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne ""} {
            lappend touched [$net getName]
        }
    }
}
puts "Threshold ECO: after the repair on the placement [llength $added] new cells, [llength $resized] start cells resized,\
    [llength $swapped] of them in place with the same pins"

# A net that ends with the start's pins, none of whose cells changed,
# keeps its wires. A new flop first takes its neighbour's clock leaf and
# may then leave it for a leaf buffer of its own, which leaves that leaf
# as it was.
set changed_cells [dict create]
foreach inst $changed {
    dict set changed_cells [$inst getName] 1
}
proc unchanged_net {net} {
    global start_pins changed_cells
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}
set nets {}
set kept {}
foreach name [lsort -unique $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[unchanged_net $net]} {
        lappend kept $name
    } else {
        lappend nets $net
    }
}
set unrouted [unroute_nets $nets]
puts "Threshold ECO: wires of [llength $unrouted] nets removed, [llength $nets] nets with new pins,\
    [llength $kept] nets with their start pins kept"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The stitch report of the start with the new chain lengths, for the scan
# shift check
set channel [open $::env(START_CHAINS) r]
set lines [split [string trim [read $channel]] \n]
close $channel
set chains_out [open $report_dir/5_scan_chains.rpt w]
puts $chains_out [lindex $lines 0]
set chain_lines {}
foreach line [lrange $lines 1 end] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} [string trim $line] -> index domain flops first last]} {
        error "can't read the chain line $line"
    }
    set more [expr {[dict exists $chain_added $index] ? [dict get $chain_added $index] : 0}]
    puts $chains_out [format "%-5d %-10s %6d  %s  %s" $index $domain [expr {$flops + $more}] $first $last]
    lappend chain_lines [format "chain %d on %-10s %5d flops before, %5d after (+%d)" $index $domain $flops \
        [expr {$flops + $more}] $more]
}
close $chains_out

# The start's cells and places, for the repair stages, which put back any
# start cell of its own cell that they moved
write_list $build_dir/${stage}_start_cells.txt [lmap {name state} $start_state { list $name {*}$state }]
# New cells and the resized start cells, whose pins the route must reach,
# and those resized in place with the same pins, which keep their wires
write_list $build_dir/${stage}_added.txt [concat \
    [lmap inst $changed { list [$inst getName] [[$inst getMaster] getName] }] \
    [lmap inst $swapped { list [$inst getName] [[$inst getMaster] getName] in_place }]]
write_list $build_dir/${stage}_removed.txt $removed
write_list $build_dir/${stage}_rerouted.txt [lsort $unrouted]

report_to ${stage}.rpt {
    puts "Threshold ECO patch"
    puts ""
    puts "start cells (fill left out)   $start_cells"
    puts "gates added                   [llength $patch_gates]"
    puts "registers added               [llength $new_registers]"
    puts "clock leaf buffers added       $leaf_index"
    puts "cells added by the repair      [expr {[llength $added] - [llength $patch_gates] - [llength $new_registers] - $leaf_index}]"
    puts "start cells resized            [llength $resized]"
    puts "  of them in place, same pins    [llength $swapped]"
    puts "gates removed, without loads  [llength $removed]"
    puts "end points given new cones    [llength $rewired]"
    puts "nets with new pins            [llength $nets]"
    puts "nets unrouted                 [llength $unrouted]"
    puts ""
    puts "New registers, their chains and clock nets (before the new leaves):"
    foreach line $register_lines {
        puts "    $line"
    }
    puts ""
    puts "New clock leaf buffers:"
    foreach line $leaf_lines {
        puts "    $line"
    }
    puts ""
    puts "Scan chains:"
    foreach line $chain_lines {
        puts "    $line"
    }
    puts ""
    puts "Removed gates:"
    foreach entry $removed {
        puts "    [lindex $entry 0] ([lindex $entry 1])"
    }
}

save_stage $stage

# ----------------------------------------------------------------------------
# Timing estimate of the new paths
# ----------------------------------------------------------------------------

# From the placement, at the setup corner, for the record and for judging
# placements before the route
estimate_parasitics -placement
report_to ${stage}_timing.rpt {
    puts "Placement estimate at $setup_corner"
    report_wns -max
    report_tns -max
    report_checks -path_delay max -group_path_count 20 -format end
}
