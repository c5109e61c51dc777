# ============================================================================
# map.tcl   Record ECO, stage 20: spare cells reconnected by metal
# ============================================================================

source [file join [file dirname [info script]] .. threshold common.tcl]

set stage 20_rec_map
load_eco_stage $::env(ECO_START) $setup_corner
source $::env(MAP_FILE)

set start_state [cell_state]
puts "Record ECO: start database with [dict size $start_state] cells (fill left out)"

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

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# ----------------------------------------------------------------------------
# Cells that may change connections
# ----------------------------------------------------------------------------

# Spare cells, and the start cells whose pins the change moves: loads of
# the new cones and the flops after each new flop in its chain
set allowed [dict create]
foreach entry $rec_connect {
    set name [lindex $entry 0]
    if {[string match spare_* $name]} {
        dict set allowed $name spare
    }
}
foreach entry $rec_registers {
    dict set allowed [lindex $entry 4] chain
}

# dont_touch keeps odb from connecting a cell's pins and a net's, so it is
# lifted on the cells and nets that change and set again after
set held_cells {}
set held_nets {}
proc lift {object list_name} {
    upvar #0 $list_name list
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend list $object
    }
}

# ----------------------------------------------------------------------------
# New nets and spare connections
# ----------------------------------------------------------------------------

# Pins that leave a net with wires, and pins that join one, for the route:
# the nets keep their wires, cut back at the pins that leave and extended
# to the pins that join
set touched {}
set lost {}
set gained {}
proc leave {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend ::lost [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
proc join_net {iterm net} {
    if {[$net getWire] ne "NULL"} {
        lappend ::gained [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
set created 0
foreach name $rec_nets {
    if {[[block] findNet $name] eq "NULL"} {
        odb::dbNet_create [block] $name
        incr created
    }
}

set reconnected [dict create]
foreach entry $rec_connect {
    lassign $entry inst_name pin net_name
    if {![dict exists $allowed $inst_name]} {
        error "$inst_name is neither a spare cell nor a chain neighbour of a new flop"
    }
    set inst [find_inst $inst_name]
    set iterm [find_iterm $inst $pin]
    set net [find_net $net_name]
    lift $inst held_cells
    lift $net held_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lift $old held_nets
        leave $iterm
        $iterm disconnect
        lappend touched [$old getName]
    }
    join_net $iterm $net
    $iterm connect $net
    lappend touched $net_name
    dict set reconnected $inst_name [[$inst getMaster] getName]
}
puts "Record ECO: $created new nets, [llength $rec_connect] pins of [dict size $reconnected] cells connected"

# ----------------------------------------------------------------------------
# Loads of the changed end points
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set moved {}
foreach entry $rec_rewire {
    lassign $entry kind where net_name
    if {$kind eq "pin"} {
        set slash [string last / $where]
        set inst [find_inst [string range $where 0 [expr {$slash - 1}]]]
        set iterm [find_iterm $inst [string range $where [expr {$slash + 1}] end]]
    } else {
        set bterm [[block] findBTerm $where]
        if {$bterm eq "NULL"} {
            error "no port $where"
        }
        set driver [net_driver [$bterm getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "port $where is not driven by a buffer"
        }
        set inst [$driver getInst]
        set iterm [find_iterm $inst A]
    }
    lift $inst held_cells
    set old [$iterm getNet]
    lift $old held_nets
    leave $iterm
    $iterm disconnect
    lappend touched [$old getName]
    join_net $iterm [find_net $net_name]
    $iterm connect [find_net $net_name]
    lappend touched $net_name
    lappend moved "[$inst getName]/[[$iterm getMTerm] getName] [$old getName] $net_name"
}
puts "Record ECO: [llength $moved] start pins moved to the new cones"

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# The SoC times an input of the hand-off model as one lumped load on its
# driving cell, where the block has a distributed wire. Each port named in
# PORT_BUFFERS takes the nearest free spare buffer beside its pin as its
# first cell, which then drives the port's old loads, so that the load
# that the model shows is the buffer's pin and a short wire.
set port_buffer_master BUFx4_ASAP7_75t_L
set port_buffer_reach [to_dbu 20.0]
set port_lines {}

proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return [expr {![dict exists $::reconnected [$inst getName]]}]
}

foreach port [expr {[info exists ::env(PORT_BUFFERS)] ? $::env(PORT_BUFFERS) : ""}] {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "no input port $port"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $port_buffer_master
            || ![spare_is_free $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq "" || [lindex $best 0] > $port_buffer_reach} {
        error "no free $port_buffer_master within [to_microns $port_buffer_reach] um of port $port"
    }
    lassign $best distance buffer
    set port_net [$bterm getNet]
    set net_name "rec_[string map {\[ \\\[ \] \\\]} $port]"
    set buffered [odb::dbNet_create [block] $net_name]
    lift $port_net held_nets
    set loads 0
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        lift $inst held_cells
        leave $iterm
        $iterm disconnect
        $iterm connect $buffered
        lappend moved "[$inst getName]/[[$iterm getMTerm] getName] [$port_net getName] $net_name"
        incr loads
    }
    lift $buffer held_cells
    set input [find_iterm $buffer A]
    set tie [$input getNet]
    if {$tie ne "NULL"} {
        lift $tie held_nets
        leave $input
        $input disconnect
        lappend touched [$tie getName]
    }
    join_net $input $port_net
    $input connect $port_net
    [find_iterm $buffer Y] connect $buffered
    lappend touched [$port_net getName] $net_name
    dict set reconnected [$buffer getName] $port_buffer_master
    lappend port_lines [format "%-16s %s, %.1f um from the pin, drives %d loads on %s" \
        $port [$buffer getName] [to_microns $distance] $loads $net_name]
}
puts "Record ECO: [llength $port_lines] input ports take a spare buffer at their pin"
foreach line $port_lines {
    puts "  $line"
}

foreach object $held_cells {
    $object setDoNotTouch 1
}
foreach object $held_nets {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks and route preparation
# ----------------------------------------------------------------------------

# Metal only: every cell in its place with its master
set state [cell_state]
if {$state ne $start_state} {
    set changed 0
    dict for {name value} $state {
        if {![dict exists $start_state $name] || [dict get $start_state $name] ne $value} {
            incr changed
        }
    }
    error "the change added, moved or resized $changed cells"
}

set touched [lsort -unique $touched]
puts "Record ECO: [llength $touched] nets with changed pins, [llength $lost] pins leave nets with wires,\
    [llength $gained] join them"

# For a route of whole nets, the nets with changed pins lose their wires
if {[info exists ::env(MAP_UNROUTE)] && $::env(MAP_UNROUTE)} {
    set unrouted [unroute_nets [lmap name $touched { find_net $name }]]
    puts "Record ECO: wires of [llength $unrouted] nets removed for the route"
}

foreach entry $rec_registers {
    lassign $entry inst_name register leaf before after chain
    puts [format "Record ECO: %-18s for %-36s clock %-30s chain %d after %s" $inst_name $register $leaf $chain $before]
}

set moved_cells [lmap line $moved { string range $line 0 [expr {[string last / [string range $line 0 [string first " " $line]]] - 1}] }]
write_list $build_dir/${stage}_cells.txt [lsort -unique [concat [dict keys $reconnected] $moved_cells]]
write_list $build_dir/${stage}_touched.txt $touched
write_list $build_dir/${stage}_lost.txt $lost
write_list $build_dir/${stage}_gained.txt $gained
write_list $build_dir/${stage}_moved.txt $moved
save_stage $stage
