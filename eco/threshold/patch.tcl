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
                lappend list [list $load [expr {1.0 / [llength $loads]}]]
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

# A neighbour may have a new register after it in its chain unless it
# takes data from the other clock (a synchronizer's first stage keeps its
# second stage next to it) or ends its chain
proc may_lead {inst} {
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

proc nearest_neighbour {inst root} {
    global by_root
    if {![dict exists $by_root $root]} {
        error "no start register on $root for [$inst getName]"
    }
    lassign [centre $inst] x y
    set unit [unit_of [$inst getName]]
    set ranked {}
    foreach other [dict get $by_root $root] {
        lassign [centre $other] ox oy
        lappend ranked [list [expr {[unit_of [$other getName]] ne $unit}] [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    set ranked [lsort -integer -index 0 [lsort -real -index 1 $ranked]]
    foreach entry $ranked {
        set other [lindex $entry 2]
        if {[may_lead $other]} {
            return $other
        }
    }
    error "no start register on $root may lead [$inst getName] in a chain"
}

set chain_added [dict create]
set register_lines {}
foreach inst $new_registers {
    set root [dict get $register_roots $inst]
    set neighbour [nearest_neighbour $inst $root]
    set clock_net [[$neighbour findITerm CLK] getNet]
    set enable_net [[$neighbour findITerm SE] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    lappend touched [$clock_net getName] [$enable_net getName]

    set chain [chain_of $neighbour]
    lassign [scan_successor $neighbour] kind next scan_net
    set si [$next findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_net
    lappend touched [$scan_net getName] [[[$inst findITerm QN] getNet] getName]
    dict incr chain_added $chain
    lappend register_lines [format "%-44s chain %d after %-44s clock %-34s root %s" \
        [$inst getName] $chain [$neighbour getName] [$clock_net getName] $root]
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
check_placement -verbose

set moved {}
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst] || ![dict exists $start_state $name]} {
        continue
    }
    lassign [dict get $start_state $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength $resized]} {
    error "[llength $moved] start cells moved and [llength $resized] resized by the patch"
}

set nets {}
foreach name [lsort -unique $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
set unrouted [unroute_nets $nets]
puts "Threshold ECO: wires of [llength $unrouted] nets removed, [llength $nets] nets with new pins"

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

write_list $build_dir/${stage}_added.txt [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] }]
write_list $build_dir/${stage}_removed.txt $removed
write_list $build_dir/${stage}_rerouted.txt [lsort $unrouted]

report_to ${stage}.rpt {
    puts "Threshold ECO patch"
    puts ""
    puts "start cells (fill left out)   $start_cells"
    puts "gates added                   [llength $patch_gates]"
    puts "registers added               [llength $new_registers]"
    puts "gates removed, without loads  [llength $removed]"
    puts "end points given new cones    [llength $rewired]"
    puts "nets with new pins            [llength $nets]"
    puts "nets unrouted                 [llength $unrouted]"
    puts ""
    puts "New registers, their chains and clock nets:"
    foreach line $register_lines {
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
set_wire_rc -clock -layer $clock_wire_layer
load_constraints
hold_scan_enable
estimate_parasitics -placement
report_to ${stage}_timing.rpt {
    puts "Placement estimate at $setup_corner"
    report_wns -max
    report_tns -max
    report_checks -path_delay max -group_path_count 20 -format end
}
