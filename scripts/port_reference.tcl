# ============================================================================
# port_reference.tcl   Port budget reference register and tap input hold
# ============================================================================

# Run in openroad with PORT_DEF naming a routed DEF, PORT_CORNER a corner,
# PORT_SPEF a SPEF file or "extract", and PORT_ORDER either "parasitics"
# (parasitics, constraints, parasitics again, as sign-off reads them) or
# "constraints" (constraints, then parasitics). Exits 1 when something
# can't be read or measured.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
    puts "port_reference: $message"
    exit 1
}

foreach name {PORT_DEF PORT_CORNER PORT_SPEF PORT_ORDER FUNC_SDC} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(PORT_CORNER)
set order  $::env(PORT_ORDER)
set source $::env(PORT_SPEF)
if {$order ni {parasitics constraints}} {
    fail "PORT_ORDER must be parasitics or constraints, not $order"
}
if {$source ne "extract" && ![file readable $source]} {
    fail "no readable SPEF at $source"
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
read_def $::env(PORT_DEF)
source $platform_dir/setRC.tcl

# The session's own extraction is written out before anything is timed, as
# the routed hold ECO does, and reaches the timer only by read_spef
if {$source eq "extract"} {
    extract_parasitics -ext_model_file $extraction_rules
    close [file tempfile spef port_reference.spef]
    write_spef $spef
    set parasitics "extracted in the session"
} else {
    set spef $source
    set parasitics $source
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising-edge arrival at a clock pin as {early late}, in ps
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Reference register of each clock's input budgets, from the constraints as
# the timer holds them, keyed by clock
proc reference_pins {} {
    close [file tempfile written port_reference.sdc]
    write_sdc -no_timestamp $written
    set channel [open $written]
    set text [read $channel]
    close $channel
    file delete $written
    set found {}
    foreach line [split $text \n] {
        if {![string match "set_input_delay *" $line]} {
            continue
        }
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set found $clock $pin
        }
    }
    foreach clock {clk_core clk_fabric} {
        if {![dict exists $found $clock]} {
            fail "no input delay of $clock has a reference register"
        }
    }
    return $found
}

# Reference register, its arrival and the registers' mean arrival of each
# clock, with the parasitics that the timer holds now
proc reference_state {} {
    set state {}
    dict for {clock pin} [reference_pins] {
        lassign [arrival [get_pins $pin]] early late
        dict set state $clock [list $pin $early $late [mean_clock_arrival $clock]]
    }
    return $state
}

proc read_parasitics {} {
    global spef
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Constraints and parasitics in the order asked for
# ----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation

if {$order eq "parasitics"} {
    read_parasitics
    read_sdc $::env(FUNC_SDC)
    set chosen [reference_state]
    read_parasitics
    set order_text "parasitics, constraints, parasitics again"
} else {
    read_sdc $::env(FUNC_SDC)
    set chosen [reference_state]
    read_parasitics
    set order_text "constraints, then parasitics"
}
set timed [reference_state]
if {$source eq "extract"} {
    file delete $spef
}

# ----------------------------------------------------------------------------
# Hold at the tap inputs
# ----------------------------------------------------------------------------

# Worst hold path from the ports given, or of the design without them, as
# {slack start end}, in ps
proc worst_hold {{ports ""}} {
    set from [expr {[llength $ports] ? [list -from $ports] : ""}]
    set worst ""
    foreach end [find_timing_paths {*}$from -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        fail "no hold check found"
    }
    return $worst
}

set tap_port   {tap_data[20]}
set tap_single [worst_hold [get_ports $tap_port]]
set tap_all    [worst_hold [get_ports {tap_valid tap_data[*] tap_last}]]
set design     [worst_hold]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Port reference of $::env(PORT_DEF) at $corner"
puts "parasitics $parasitics"
puts "order      $order_text"
puts ""
puts [format "%-11s %-12s %-56s %9s %9s %9s %9s" clock timed register "early ps" "late ps" "mean ps" "off ps"]
foreach clock {clk_core clk_fabric} {
    foreach {label state} [list "at choice" $chosen "final" $timed] {
        lassign [dict get $state $clock] pin early late mean
        puts [format "%-11s %-12s %-56s %9.1f %9.1f %9.1f %9.1f" $clock $label $pin $early $late $mean \
            [expr {($early + $late) / 2 - $mean}]]
    }
}

puts ""
puts "Hold at the tap inputs"
lassign $tap_single slack start end
puts [format "  %-16s %7.1f ps  %s to %s" $tap_port $slack $start $end]
lassign $tap_all slack start end
puts [format "  %-16s %7.1f ps  %s to %s" "worst tap input" $slack $start $end]
lassign $design slack start end
puts [format "  %-16s %7.1f ps  %s to %s" "worst of design" $slack $start $end]

puts ""
report_checks -path_delay min -from [get_ports $tap_port] -format full_clock_expanded -digits 1
