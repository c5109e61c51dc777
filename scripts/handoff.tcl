# ============================================================================
# handoff.tcl   Netlists, SPEF, SDC and timing models of the block
# ============================================================================

# Run in openroad with HANDOFF_STEP (netlist, spef, sdc or model),
# HANDOFF_DEF, HANDOFF_DIR and KIT_DIR, and for the timing steps
# HANDOFF_CORNER, and HANDOFF_MODE for the sdc step. One corner and one
# mode a session, as sign-off times them.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
    puts "handoff: $message"
    exit 1
}

foreach name {HANDOFF_STEP HANDOFF_DEF HANDOFF_DIR KIT_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set step        $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set kit_dir     $::env(KIT_DIR)
set liberty_dir $kit_dir/lib/NLDM
set rules       $kit_dir/rcx_patterns.rules
if {$step ne "netlist"} {
    if {![info exists ::env(HANDOFF_CORNER)]} {
        fail "HANDOFF_CORNER is not set"
    }
    set corner $::env(HANDOFF_CORNER)
    set spef   $handoff_dir/${top_module}_$corner.spef
}

# Writes go to a partial file that is renamed once complete
proc finish {path} {
    file rename -force $path.partial $path
    puts "handoff: wrote $path"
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
if {$step ne "netlist"} {
    foreach flavour $flavours {
        foreach group $liberty_groups {
            set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]
            if {[llength $found] != 1} {
                fail "expected one $group ${flavour}VT $corner Liberty file in $liberty_dir, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty $liberty_dir/$macro.lib
    }
}
read_def $::env(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill and taps hold no devices, so neither netlist has them
if {$step eq "netlist"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    set plain  $handoff_dir/$top_module.v
    set supply $handoff_dir/${top_module}_supply.v
    write_verilog -remove_cells $physical $plain.partial
    finish $plain
    write_verilog -include_pwr_gnd -remove_cells $physical $supply.partial
    finish $supply
    exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The updated rules hold one process corner, so every corner's SPEF is the
# same extraction, written in that corner's own session
if {$step eq "spef"} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef.partial
    finish $spef
    exit 0
}
if {![file readable $spef]} {
    fail "no SPEF $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Arrival of a clock's rising edge at a pin, early and late
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at $pin"
    }
    return [list $early $late]
}

# A port delay against a reference pin counts from that pin's clock
# arrival, late for -max and early for -min. An input's data starts that
# much later and an output's data is required that much later, so the
# arrival is added to an input delay and taken from an output delay. The
# numbers then count from the ideal edge and need no pin inside the block,
# so the file reads the same in a one-cell model of it.
proc resolve_references {source target} {
    set input  [open $source r]
    set output [open $target w]
    set arrivals {}
    set resolved 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command delay options pin ports]} {
            if {![dict exists $arrivals $pin]} {
                dict set arrivals $pin [clock_arrival $pin]
            }
            lassign [dict get $arrivals $pin] early late
            if {[regexp -- {-max} $options]} {
                set arrival $late
            } elseif {[regexp -- {-min} $options]} {
                set arrival $early
            } else {
                fail "port delay without -max or -min: $line"
            }
            if {$command eq "set_input_delay"} {
                set delay [expr {$delay + $arrival}]
            } else {
                set delay [expr {$delay - $arrival}]
            }
            set line [format "%s %.4f %s %s" $command $delay $options $ports]
            incr resolved
        } elseif {[string match "*-reference_pin*" $line]} {
            fail "can't resolve the reference pin of: $line"
        }
        puts $output $line
    }
    close $input
    close $output
    dict for {pin times} $arrivals {
        puts [format "handoff: port budgets from %s, arrival %.2f ps early, %.2f ps late" $pin {*}$times]
    }
    return $resolved
}

# Worst setup and hold slack of the paths from each input and to each
# output, INF where none is timed. The check compares them with its own
# timing under the written file.
proc port_slack {port direction check} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    }
    set worst INF
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {path} {
    set output [open $path.partial w]
    foreach direction {in out} ports [list [all_inputs] [all_outputs]] {
        foreach port [lsort [lmap port $ports { get_full_name $port }]] {
            set object [get_ports $port]
            puts $output [format "%s %s %s %s" $port $direction \
                [port_slack $object $direction max] [port_slack $object $direction min]]
        }
    }
    close $output
    finish $path
}

if {$step eq "sdc"} {
    if {![info exists ::env(HANDOFF_MODE)]} {
        fail "HANDOFF_MODE is not set"
    }
    set mode $::env(HANDOFF_MODE)
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)

    set written $handoff_dir/${top_module}_${mode}_$corner.sdc
    write_sdc -no_timestamp -digits 4 $written.raw
    set resolved [resolve_references $written.raw $written.partial]
    file delete $written.raw
    if {!$resolved} {
        fail "no port budget with a reference pin in the $mode constraints"
    }
    set text [open $written.partial r]
    set body [read $text]
    close $text
    set text [open $written.partial w]
    puts $text "# $mode mode constraints of $top_module at $corner, generated by make handoff"
    puts $text "# (scripts/handoff.tcl) with the clock tree built. Port budgets are resolved to"
    puts $text "# numbers from the $corner clock arrivals of the post-ECO block."
    puts -nonewline $text $body
    close $text
    finish $written

    # The model's constraints are these without their driving cells, each
    # input taking the slews that its driving cell gave instead. The model
    # writer counts a clock port's driving cell into every arc, and with
    # ideal slews the model read up to 9 ps optimistic at the ports.
    if {$mode eq "func"} {
        set text [open $written r]
        set model [open $handoff_dir/model_$corner.sdc.partial w]
        set dropped 0
        while {[gets $text line] >= 0} {
            if {[string match "set_driving_cell *" $line]} {
                incr dropped
            } else {
                puts $model $line
            }
        }
        close $text
        if {!$dropped} {
            fail "no driving cell in the $mode constraints"
        }
        foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
            foreach check {max min} {
                foreach edge {rise fall} {
                    set slew [get_property [get_ports $port] slew_${check}_$edge]
                    puts $model [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $check $slew $port]
                }
            }
        }
        close $model
        finish $handoff_dir/model_$corner.sdc
    }

    # Sign-off's port slacks, which the check reads at SS in the functional
    # mode only
    if {$mode eq "func" && $corner eq $timing_corner} {
        write_port_slacks $handoff_dir/ports_${mode}_$corner.txt
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Related clocks of each pin of a written model, {pin {clock ...}}
proc model_clocks {path} {
    set clocks {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
            if {![dict exists $clocks $pin] || $clock ni [dict get $clocks $pin]} {
                dict lappend clocks $pin $clock
            }
        }
    }
    close $channel
    return $clocks
}

# Worst slack of each pin, clock, check and data edge, {key slack} with
# key {pin clock max|min rise|fall}. A port with one clock takes its own
# slacks. One with more is timed to each clock alone.
proc arc_slacks {clocks} {
    set slacks {}
    dict for {pin related} $clocks {
        set port [get_ports $pin]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach check {max min} {
            foreach edge {rise fall} {
                foreach clock $related {
                    if {[llength $related] == 1} {
                        set slack [get_property $port slack_${check}_$edge]
                    } elseif {$input} {
                        set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $check]
                        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
                    } else {
                        set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $check]
                        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
                    }
                    dict set slacks [list $pin $clock $check $edge] $slack
                }
            }
        }
    }
    return $slacks
}

# Early and late arrival of each output's rising and falling data from
# each of its clocks, {pin clock rise|fall} {early late}
proc output_arrivals {clocks} {
    set arrivals {}
    dict for {pin related} $clocks {
        set port [get_ports $pin]
        if {[get_property $port direction] ne "output"} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 4 $port]
        foreach clock $related {
            set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $clock]
            if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
                fail "no rising and falling arrival at $pin from $clock"
            }
            dict set arrivals [list $pin $clock rise] [list $rise_early $rise_late]
            dict set arrivals [list $pin $clock fall] [list $fall_early $fall_late]
        }
    }
    return $arrivals
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Adds to each setup, hold and clock-to-output table of a model what the
# derates take from the slack of its pin, clock and data edge. Arcs with no
# timed path under the constraints are left as written, and counted.
proc derate_model {source target derated plain} {
    set input  [open $source r]
    set output [open $target w]
    set shifted 0
    set untimed {}
    set table ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set clock ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(|^\s*cell_(rise|fall)\(} $line -> first second]} {
            set edge [expr {$first ne "" ? $first : $second}]
            set checks {setup_rising max hold_rising min rising_edge max}
            set table ""
            if {![dict exists $checks $type]} {
                # clock tree latencies, left as written
            } elseif {[dict exists $derated [set key [list $pin $clock [dict get $checks $type] $edge]]] &&
                      [finite [dict get $derated $key]] && [finite [dict get $plain $key]]} {
                set table [expr {[dict get $plain $key] - [dict get $derated $key]}]
                incr shifted
            } else {
                lappend untimed "$pin $type $edge"
            }
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        }
        if {$table ne "" && [string match "*values(*" $line]} {
            set parts [split $line \"]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                set numbers [lmap value [split [lindex $parts $index] ,] { format %.5f [expr {[string trim $value] + $table}] }]
                lset parts $index [join $numbers ", "]
            }
            set line [join $parts \"]
            if {[string match "*)*" $line]} {
                set table ""
            }
        }
        puts $output $line
    }
    close $input
    close $output
    puts "handoff: $shifted tables derated, [llength $untimed] left as written: $untimed"
}

# Copies a finished model with each clock-to-output table moved from the
# late path to the early one, by the gap between the two arrivals at the
# port. Every other group stays as it is, because OpenSTA takes a min
# library's pins and arcs by name from the max library of the same cell.
proc early_model {source target arrivals} {
    set input  [open $source r]
    set output [open $target w]
    set shifted 0
    set missing {}
    set table ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set clock ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $type eq "rising_edge"} {
            set key [list $pin $clock $edge]
            set table ""
            if {[dict exists $arrivals $key] && [finite [lindex [dict get $arrivals $key] 0]] &&
                    [finite [lindex [dict get $arrivals $key] 1]]} {
                lassign [dict get $arrivals $key] early late
                set table [expr {$early - $late}]
                incr shifted
            } else {
                lappend missing "$pin $clock $edge"
            }
        } elseif {[regexp {^\s*(rise|fall)_(transition|constraint)\(|^\s*cell_(rise|fall)\(} $line]} {
            set table ""
        }
        if {$table ne "" && [string match "*values(*" $line]} {
            set parts [split $line \"]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                set numbers [lmap value [split [lindex $parts $index] ,] { format %.5f [expr {[string trim $value] + $table}] }]
                lset parts $index [join $numbers ", "]
            }
            set line [join $parts \"]
            if {[string match "*)*" $line]} {
                set table ""
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {[llength $missing]} {
        fail "no early arrival for [llength $missing] clock-to-output tables: $missing"
    }
    puts "handoff: $shifted clock-to-output tables moved to the early path"
}

if {$step eq "model"} {
    set constraints $handoff_dir/model_$corner.sdc
    if {![file readable $constraints]} {
        fail "no constraints $constraints"
    }
    read_sdc $constraints

    # Both models go to raw/, where make handoff times them under the written
    # constraints and adds their margins
    set raw_dir $handoff_dir/raw
    file mkdir $raw_dir
    set library ${top_module}_$corner
    set model $raw_dir/$library.lib
    write_timing_model -library_name $library -cell_name $top_module $model.written

    # The written model leaves out every timing derate: its tables were the
    # same with the constraints' derates, with none and with 0.8 and 1.2.
    # Each table is shifted here by the change in its slack that the derates
    # make on the block, which is timed with them and then without.
    set clocks   [model_clocks $model.written]
    set derated  [arc_slacks $clocks]
    set arrivals [output_arrivals $clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    foreach type {cell_delay cell_check} {
        set_timing_derate -early 1.0 -$type [get_lib_cells [lmap macro $macro_masters { string cat */ $macro }]]
        set_timing_derate -late  1.0 -$type [get_lib_cells [lmap macro $macro_masters { string cat */ $macro }]]
    }
    set plain [arc_slacks $clocks]
    derate_model $model.written $model.partial $derated $plain
    file delete $model.written

    # Header comment of the model
    set text [open $model.partial r]
    set body [read $text]
    close $text
    set note "Generated by make handoff (scripts/handoff.tcl, margins by scripts/write_views.py),\
        copied to views/ by make views.\
        Made from the post-ECO block at $corner with the updated kit: parasitics\
        extracted with its rules, functional constraints written with the clock tree\
        built, port budgets resolved, driving cells left out. Setup, hold and\
        clock-to-output tables hold the block's derates, so the SoC times this cell with\
        derates of 1.0. Clock-to-output arcs are those of the late paths, and\
        ${library}_min.lib holds the early ones for hold behind the outputs. The SRAM\
        views are typical-only, so arcs through them are estimates."
    if {![regsub {comment\s*:\s*"[^"]*";} $body "comment : \"$note\";" body]} {
        fail "no comment line in the written model"
    }

    # The cell's area comes without its semicolon, which stricter Liberty
    # readers refuse
    regsub -line {^(\s*area\s*:\s*[0-9.]+)\s*$} $body {\1 ;} body
    set text [open $model.partial w]
    puts -nonewline $text $body
    close $text
    finish $model

    # Early model, read by the SoC with read_liberty -min beside the late one
    set early ${library}_min
    set early_path $raw_dir/$early.lib
    early_model $model $early_path.written $arrivals
    set text [open $early_path.written r]
    set body [read $text]
    close $text
    file delete $early_path.written
    set note "Generated by make handoff (scripts/handoff.tcl, margins by scripts/write_views.py),\
        copied to views/ by make views.\
        Early model of $top_module at $corner, read with read_liberty -min beside $library.lib,\
        which is read with -max. It equals that model but for the clock-to-output tables,\
        which hold the early path of each output under the block's derates, so hold behind\
        the outputs can be timed with it. The SoC times this cell with derates of 1.0. The\
        SRAM views are typical-only, so arcs through them are estimates."
    if {![regsub "^library \\($library\\)" $body "library ($early)" body] ||
        ![regsub {comment\s*:\s*"[^"]*";} $body "comment : \"$note\";" body]} {
        fail "no library name or comment line in $model"
    }
    set text [open $early_path.partial w]
    puts -nonewline $text $body
    close $text
    finish $early_path
    exit 0
}

fail "unknown step $step"
