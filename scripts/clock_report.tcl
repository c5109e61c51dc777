# ============================================================================
# clock_report.tcl   Clock arrivals, skew and SLVT share of a layout
# ============================================================================

# Run in openroad with CLOCK_DEF naming a stage's DEF and CLOCK_CORNER one
# corner (SS, TT or FF), and CLOCK_KIT naming an updated kit's folder where
# the layout was made with one. A routed DEF is extracted, a placed one
# estimated. Exits 1 when something can't be measured.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

foreach name {CLOCK_DEF CLOCK_CORNER FUNC_SDC} {
    if {![info exists ::env($name)]} {
        puts "clock_report: $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)

# An updated kit, built as an overlay of the platform, brings its own
# Liberty, layer RC and extraction rules. The LEF stays the platform's.
set rc_script $platform_dir/setRC.tcl
set kit installed
if {[info exists ::env(CLOCK_KIT)] && $::env(CLOCK_KIT) ne ""} {
    set kit [file normalize $::env(CLOCK_KIT)]
    set liberty_dir      $kit/lib/NLDM
    set extraction_rules $kit/rcx_patterns.rules
    set rc_script        $kit/setRC.tcl
    foreach file [list $liberty_dir $extraction_rules $rc_script] {
        if {![file readable $file]} {
            puts "clock_report: no readable $file in the kit"
            exit 1
        }
    }
}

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
foreach flavour $flavours {
    foreach group $liberty_groups {
        read_liberty [lindex [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*] 0]
    }
}
foreach macro $macro_masters {
    read_liberty $liberty_dir/$macro.lib
}
read_def $::env(CLOCK_DEF)
source $rc_script

# Functional mode as sign-off reads it, with the port budgets on the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $extraction_rules
    close [file tempfile spef clock_report.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted"
} else {
    # Clock wires are priced on the trunk layer, as the flow prices them from
    # the tree on. At the platform's default the registers' mean arrival read
    # 454 ps at SS on one tree, which the flow put at 375 and extraction of
    # the routed tree at 350.
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement, clock wires on $clock_wire_layer"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between early and late. The
# report command goes in with its values, because it runs outside this
# procedure.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [list $clock [expr {($early + $late) / 2}]]
}

proc is_clock_gate {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# Register clock pins by clock; macros and clock gates are not sinks
set sinks  {}
set macros {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set found [arrival $pin]
    if {$found eq ""} {
        continue
    }
    lassign $found clock latency
    if {[get_property $cell ref_name] in $macro_masters} {
        dict set macros [get_full_name $pin] [list $clock $latency]
    } elseif {![is_clock_gate $cell]} {
        dict set sinks $clock [get_full_name $pin] $latency
    }
}
if {![dict size $sinks]} {
    puts "clock_report: no register clock pin has a propagated arrival"
    exit 1
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

source $flow_dir/port_clocks.tcl
set port_registers [port_register_groups]
set at_ports {}
foreach pin [concat {*}[dict values $port_registers]] {
    dict set at_ports $pin 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clock report of $::env(CLOCK_DEF) at $corner, parasitics $parasitics"
if {$kit ne "installed"} {
    puts "updated kit $kit"
}
puts ""
puts "Register arrivals count from each clock's port, midway between early and late"
puts ""
puts [format "%-12s %7s %9s %9s %9s %9s %7s %11s %9s" \
    clock sinks "mean ps" "min ps" "max ps" "skew ps" ports "port off" "bar ps"]
foreach clock [lsort [dict keys $sinks]] {
    set pins [dict get $sinks $clock]
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max($port_skew_share * $period, $port_skew_floor)}]
    set worst 0.0
    set worst_pin "-"
    set count 0
    dict for {pin latency} $pins {
        if {[dict exists $at_ports $pin]} {
            incr count
            if {abs($latency - $mean) > $worst} {
                set worst [expr {abs($latency - $mean)}]
                set worst_pin $pin
            }
        }
    }
    puts [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %7d %11.1f %9.1f" \
        $clock [llength $values] $mean $lowest $highest [expr {$highest - $lowest}] $count $worst $bar]
    puts "             farthest port register: $worst_pin"
    dict set means $clock $mean
}

puts ""
puts "Port registers by group, offset from their clock's mean arrival"
report_port_offsets [port_register_offsets $port_registers $means] [clock_bars]

puts ""
puts "RAM clock pins, lead ahead of the registers' mean arrival"
dict for {pin entry} $macros {
    lassign $entry clock latency
    puts [format "  %-56s %8.1f ps  lead %7.1f ps" $pin $latency [expr {[dict get $means $clock] - $latency}]]
}

# Largest slew at a register or macro clock pin
set slews {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
        lappend slews [list $slew [get_full_name $pin]]
    }
}
if {![llength $slews]} {
    puts "clock_report: no slew at any register clock pin"
    exit 1
}
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
puts ""
puts [format "Largest clock pin slew %.1f ps at %s" $slew $pin]

# SLVT share of the logic, taps and fill left out
set logic 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $logic}] $slvt $logic]
