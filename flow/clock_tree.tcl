# ============================================================================
# clock_tree.tcl   Clock trees, RAM clock lead and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place $setup_corner
set ::loaded_corner $setup_corner
load_constraints
hold_scan_enable
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tool's own tree options come from the make include
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# RAM clock lead
# ----------------------------------------------------------------------------

# The tree balances each RAM clock pin, behind its wrapper's clock gate, with
# the registers. Each gate is then moved up the tree to the net that brings
# its RAM's clock pin nearest to the lead ahead of the registers' mean.

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of a rising clock edge at a pin, midway between early and late.
# The report command is passed with its values, because OpenROAD runs it
# outside the calling procedure.
proc clock_arrival {iterm clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [pin_name $iterm]]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock edge reaches [pin_name $iterm] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# RAM, its clock gate and the gate's clock, found from the macro up. They
# are kept by name, since the design is loaded again at the fast corner.
proc ram_clock_gates {} {
    global timing_corner
    set gates {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set ram_pin [$inst findITerm clk]
        set driver [driver_of $ram_pin]
        while {$driver ne "" && [[$driver getInst] findITerm GCLK] eq "NULL"} {
            set driver [driver_of [[$driver getInst] findITerm A]]
        }
        if {$driver eq ""} {
            error "no clock gate drives [pin_name $ram_pin]"
        }
        set gate [$driver getInst]
        with_output_to_variable text [list report_arrival -scene $timing_corner [get_pins [pin_name $ram_pin]]]
        if {![regexp {\((\S+) \^\) r} $text -> clock]} {
            error "no clock reaches [pin_name $ram_pin]"
        }
        lappend gates [list [$inst getName] [$gate getName] $clock]
    }
    return $gates
}

# Tree buffer outputs from the gate's own clock net up to the root
proc tree_ancestors {gate} {
    set outputs {}
    set driver [driver_of [$gate findITerm CLK]]
    while {$driver ne ""} {
        lappend outputs $driver
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set driver [driver_of $input]
    }
    return $outputs
}

# A higher net takes the gate only where the gate lies within the box of
# the net's pins, widened by the reach. A gate hung on a trunk far from its
# wire stretched that net, and the registers below it arrived up to 70 ps
# later.
proc within_reach {net inst} {
    global ram_lead_reach
    set reach [to_dbu $ram_lead_reach]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [$inst getLocation] x y
    return [expr {$x >= [tcl::mathfunc::min {*}$xs] - $reach && $x <= [tcl::mathfunc::max {*}$xs] + $reach &&
                  $y >= [tcl::mathfunc::min {*}$ys] - $reach && $y <= [tcl::mathfunc::max {*}$ys] + $reach}]
}

# Each pass judges the nets above the gate's present one by the arrivals
# that it measures, since a longer wire from a higher net adds its own delay
set ram_gates [ram_clock_gates]
foreach pass {1 2} {
    set moved 0
    foreach entry $ram_gates {
        lassign $entry ram gate clock
        set ram_pin [[[block] findInst $ram] findITerm clk]
        set gate    [[block] findInst $gate]
        set mean    [mean_clock_arrival $clock $timing_corner]
        set at_ram  [clock_arrival $ram_pin $clock $timing_corner]
        set outputs [tree_ancestors $gate]
        set at_gate [clock_arrival [lindex $outputs 0] $clock $timing_corner]
        set best    [lindex $outputs 0]
        set miss    ""
        foreach output $outputs {
            if {$output ne [lindex $outputs 0] && ![within_reach [$output getNet] $gate]} {
                continue
            }
            set lead [expr {$mean - ($at_ram - $at_gate + [clock_arrival $output $clock $timing_corner])}]
            if {$miss eq "" || abs($lead - $ram_clock_lead) < $miss} {
                set miss [expr {abs($lead - $ram_clock_lead)}]
                set best $output
            }
        }
        if {$best ne [lindex $outputs 0]} {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [$best getNet]
            incr moved
        }
    }
    puts "RAM clock lead: pass $pass moved $moved of [llength $ram_gates] RAM clock gates up the tree"
    estimate_parasitics -placement
}

# RAM clock pins against the registers' mean arrival
proc report_ram_clocks {} {
    global ram_gates
    set corner $::loaded_corner
    puts "\n==== RAM clock pins at $corner\n"
    set means {}
    foreach entry $ram_gates {
        lassign $entry ram gate clock
        set ram_pin [[[block] findInst $ram] findITerm clk]
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_clock_arrival $clock $corner]
            puts [format "%-12s mean register arrival %7.1f ps" $clock [dict get $means $clock]]
        }
        set at_ram [clock_arrival $ram_pin $clock $corner]
        puts [format "  %-56s %7.1f ps  lead %6.1f ps" [pin_name $ram_pin] $at_ram \
            [expr {[dict get $means $clock] - $at_ram}]]
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds every port register near its clock's mean arrival. Repair
# may change the tree a little where setup is missed narrowly, so the
# registers are reported before and after it, and the stage stops when one
# is beyond the limit at either corner.

source [file join [file dirname [info script]] port_clocks.tcl]

set port_groups_found [port_register_groups]
report_to 7_port_clock_before_repair.rpt {
    report_port_registers $port_groups_found
}

# ----------------------------------------------------------------------------
# Setup and hold at the slow corner
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again
load_constraints
hold_scan_enable
load_shift_mode $setup_corner
estimate_parasitics -placement
report_to 7_timing_before_repair.rpt {
    report_tns -max
    report_wns -max
    report_tns -min
    report_wns -min
}
report_to 7_ram_clock_before_repair.rpt {
    report_ram_clocks
}

bar_delay_cells
repair_timing -setup -setup_margin $setup_margin
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement

proc report_corner {} {
    global port_groups_found
    set corner $::loaded_corner
    estimate_parasitics -placement
    report_to 7_ram_clock_$corner.rpt {
        report_ram_clocks
    }
    report_to 7_port_clock_$corner.rpt {
        set ::port_over [report_port_registers $::port_groups_found]
    }
    if {$::port_over} {
        error "$::port_over port register clock arrivals beyond the limit at $corner after repair, see 7_port_clock_$corner.rpt"
    }
    report_to 7_timing_$corner.rpt {
        report_scene_timing
    }
}

report_corner
report_to 7_design.rpt {
    report_design_area
    report_electrical
}

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

switch_corner $fast_corner {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_corner
save_stage 7_clock_tree
