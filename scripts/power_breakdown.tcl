# ============================================================================
# power_breakdown.tcl   Workload power by group, unit and clock gate
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

foreach name {POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_TABLE FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs: $name is not set"
        exit 1
    }
}
foreach name {POWER_DEF POWER_SPEF POWER_ACTIVITY FUNC_SDC} {
    if {![file readable $::env($name)]} {
        puts "FAIL  inputs: $name names no readable file $::env($name)"
        exit 1
    }
}

# An updated kit brings its own Liberty, the LEF stays the platform's
set kit installed
if {[info exists ::env(POWER_KIT)] && $::env(POWER_KIT) ne ""} {
    set kit [file normalize $::env(POWER_KIT)]
    set liberty_dir $kit/lib/NLDM
    if {![file isdirectory $liberty_dir]} {
        puts "FAIL  inputs: no Liberty folder $liberty_dir in the kit"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design at the power corner
# ----------------------------------------------------------------------------

suppress_message STA 1212

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}

set liberty_files {}
foreach flavour $flavours {
    foreach group $liberty_groups {
        set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${power_corner}_nldm_2*.lib*]
        if {[llength $found] != 1} {
            puts "FAIL  inputs: expected one $group ${flavour}VT $power_corner Liberty file in $liberty_dir"
            exit 1
        }
        lappend liberty_files [lindex $found 0]
    }
}
# POWER_MACRO_LIBS replaces the kit's SRAM views, each file holding one macro
if {[info exists ::env(POWER_MACRO_LIBS)] && $::env(POWER_MACRO_LIBS) ne ""} {
    lappend liberty_files {*}$::env(POWER_MACRO_LIBS)
} else {
    foreach macro $macro_masters {
        lappend liberty_files $liberty_dir/$macro.lib
    }
}
foreach file $liberty_files {
    read_liberty $file
}

read_def $::env(POWER_DEF)

set divider [lindex [exec grep -m 1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

proc plain {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# Only the port conditions of the functional mode are taken. With its clocks
# the timer gives every pin of the clock network the clock's own toggle
# rate, gated or not, in place of the workload's.
set port_lines 0
set constraints [open $::env(FUNC_SDC)]
while {[gets $constraints line] >= 0} {
    if {[regexp {^\s*(set_cmd_units|set_driving_cell|set_load)\s} $line]} {
        uplevel #0 $line
        incr port_lines
    }
}
close $constraints
if {!$port_lines} {
    puts "FAIL  inputs: no driving cell or load in $::env(FUNC_SDC)"
    exit 1
}

# The drivers of the clock nets, clock gates included, form the clock network
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
        }
    }
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The file holds one line a pin, its name with dots for the hierarchy and
# the toggle rate per second with the static probability. Only those lines
# are taken; the file is not sourced.
set rates [dict create]
set unread 0
set source [open $::env(POWER_ACTIVITY)]
while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate probability]} {
        dict set rates [string map {\\ {}} $name] [list $rate $probability]
    } elseif {[string match {set *} $line]} {
        incr unread
    }
}
close $source
if {$unread || ![dict size $rates]} {
    puts "FAIL  activity: [dict size $rates] pin lines read, $unread set lines not understood in $::env(POWER_ACTIVITY)"
    exit 1
}

# -density counts toggles per command time unit
set_cmd_units -time ns -capacitance pF -resistance kOhm
set per_unit [sta::time_ui_sta 1.0]

set applied 0
foreach pin [get_pins -hierarchical *] {
    set name [plain $pin]
    if {[dict exists $rates $name]} {
        lassign [dict get $rates $name] rate probability
        set_power_activity -pins $pin -density [expr {$rate * $per_unit}] -duty $probability
        incr applied
    }
}

foreach port [all_inputs] {
    set name [plain $port]
    if {[dict exists $rates $name]} {
        lassign [dict get $rates $name] rate probability
        set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $probability
        incr applied
    }
}

# ----------------------------------------------------------------------------
# Units and groups
# ----------------------------------------------------------------------------

proc toggle_rate {instance port} {
    global rates
    set name "[plain $instance].$port"
    if {[dict exists $rates $name]} {
        return [lindex [dict get $rates $name] 0]
    }
    return ""
}

# A cell's unit is the first part of its name. The top-level cells outside
# the clock tree, repair and hold buffers most of all, go to the unit whose
# pins they drive.
proc unit_of {name} {
    if {[regexp {^(u_lane\[\d+\])\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc driven_unit {instance depth} {
    if {$depth > 8} {
        return top
    }
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set unit [unit_of [plain $cell]]
            if {$unit ne "top"} {
                return $unit
            }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set unit [driven_unit [get_cells -of_objects $load] [expr {$depth + 1}]]
            if {$unit ne "top"} {
                return $unit
            }
        }
        if {[llength [get_ports -quiet -of_objects $net]]} {
            return ports
        }
    }
    return top
}

# The clock gate above a clock pin, through the tree's buffers and inverters
array set gate_of_net {}
proc gate_above {pin} {
    global gate_of_net
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return none
    }
    set key [get_full_name $net]
    if {[info exists gate_of_net($key)]} {
        return $gate_of_net($key)
    }
    set result ungated
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set result [plain $cell]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set result [gate_above [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
        } else {
            set result "logic [plain $cell]"
        }
    }
    set gate_of_net($key) $result
    return $result
}

proc clock_pin {instance} {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK clk}} {
            return $pin
        }
    }
    return ""
}

set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [plain $cell] 1
}

proc add {key value} {
    global totals
    if {[dict exists $totals $key]} {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    } else {
        dict set totals $key $value
    }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Every signal pin of a cell with a Liberty view must carry the workload's
# own activity, not one that the timer propagated
set pin_count 0
set unannotated {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pin_count
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [plain $pin]
        }
    }
}

puts ""
puts "Power breakdown of $::env(POWER_DEF) at $power_corner"
puts "kit $kit, parasitics $::env(POWER_SPEF)"
puts "activity $::env(POWER_ACTIVITY)"
puts "table $::env(POWER_TABLE)"
puts ""

set annotated [expr {$pin_count - [llength $unannotated]}]
if {$pin_count == 0 || [llength $unannotated]} {
    puts "FAIL  annotation: $annotated of $pin_count pins carry the workload activity, [llength $unannotated] do not"
    foreach pin [lrange $unannotated 0 9] {
        puts "      $pin"
    }
    exit 1
}
puts "PASS  annotation: $annotated of $pin_count pins carry the workload activity ($applied activity lines applied)"

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell unit owner group internal_mw switching_mw leakage_mw total_mw clock_rate output_rate gate} \t]
set totals [dict create]
set flops {}
set gates {}
foreach instance [sta::network_leaf_instances] {
    set library_cell [$instance liberty_cell]
    set name [plain $instance]
    set cell [get_property $instance ref_name]
    if {$library_cell eq "NULL"} {
        continue
    }

    lassign [sta::instance_power $instance $scene] internal switching leakage total
    if {$total == 0.0} continue

    if {$cell in $macro_masters} {
        set group macro
    } elseif {[dict exists $clock_cells $name]} {
        set group clock
    } elseif {[dict exists $register_cells $name]} {
        set group sequential
    } else {
        set group combinational
    }

    set unit [unit_of $name]
    set owner $unit
    if {$unit eq "top"} {
        set owner [expr {$group eq "clock" ? "clock_tree" : [driven_unit $instance 0]}]
    }

    set clock_rate ""
    set output_rate ""
    set gate ""
    if {$group in {sequential macro} || [string match ICG* $cell]} {
        set pin [clock_pin $instance]
        if {$pin ne ""} {
            set gate [gate_above $pin]
        }
    }
    if {[string match ICG* $cell]} {
        set clock_rate [toggle_rate $instance CLK]
        set output_rate [toggle_rate $instance GCLK]
        lappend gates [list $name $clock_rate $output_rate $total]
    } elseif {$group eq "sequential"} {
        set clock_rate [toggle_rate $instance CLK]
        set output_rate [toggle_rate $instance QN]
        if {$output_rate eq ""} {
            set output_rate [toggle_rate $instance Q]
        }
        set scan_rate [toggle_rate $instance SI]
        set enable_rate [toggle_rate $instance SE]
        if {$scan_rate ne "" && $enable_rate ne ""} {
            set scan_rate [expr {$scan_rate + $enable_rate}]
        }
        lappend flops [list $name $cell $unit $internal $clock_rate $output_rate [toggle_rate $instance D] $gate $scan_rate]
    } elseif {$group eq "macro"} {
        set clock_rate [toggle_rate $instance clk]
    }

    foreach {label value} [list internal $internal switching $switching leakage $leakage total $total] {
        add "$group,$label" $value
        add "all,$label" $value
        add "owner,$owner,$label" $value
        add "unit,$unit,$group,$label" $value
    }
    add "owner,$owner,$group" $total
    add "count,$owner" 1

    puts $table [join [list $name $cell $unit $owner $group \
        [format %.9f [expr {$internal * 1e3}]] [format %.9f [expr {$switching * 1e3}]] \
        [format %.9f [expr {$leakage * 1e3}]] [format %.9f [expr {$total * 1e3}]] $clock_rate $output_rate $gate] \t]
}
close $table

proc total_of {key} {
    global totals
    if {![dict exists $totals $key]} {
        return 0.0
    }
    return [expr {[dict get $totals $key] * 1e3}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed 0
set total_mw [total_of all,total]
if {[info exists ::env(POWER_REFERENCE)] && $::env(POWER_REFERENCE) ne ""} {
    if {![file readable $::env(POWER_REFERENCE)]} {
        puts "FAIL  reference: no readable table $::env(POWER_REFERENCE)"
        set failed 1
    } else {
        set reference 0.0
        set source [open $::env(POWER_REFERENCE)]
        gets $source
        while {[gets $source line] >= 0} {
            set reference [expr {$reference + [lindex [split $line \t] 5]}]
        }
        close $source
        set reference [expr {$reference * 1e3}]
        set difference [expr {$reference > 0 ? 100.0 * ($total_mw - $reference) / $reference : 100.0}]
        set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "%s  reference: %.3f mW against %.3f mW in the reference table, %+.2f %% (at most 1 %%)" \
            $verdict $total_mw $reference $difference]
    }
} else {
    puts [format "SKIP  reference: %.3f mW, no reference table in POWER_REFERENCE" $total_mw]
}

puts ""
puts "Power by group, mW"
puts [format "  %-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {clock sequential combinational macro all} {
    set row {}
    foreach label {internal switching leakage total} {
        lappend row [total_of "$group,$label"]
    }
    puts [format "  %-14s %10.3f %10.3f %10.3f %10.3f" $group {*}$row]
}

puts ""
puts "Power by unit, mW (top-level repair and hold buffers go to the unit they drive)"
puts [format "  %-16s %7s %10s %10s %10s %10s %10s" unit cells clock sequential combinational macro total]
set owners {}
foreach key [dict keys $totals owner,*,total] {
    lappend owners [lindex [split $key ,] 1]
}
set lane_totals {}
foreach owner [lsort -dictionary $owners] {
    set row {}
    foreach group {clock sequential combinational macro total} {
        lappend row [total_of "owner,$owner,$group"]
    }
    puts [format "  %-16s %7d %10.3f %10.3f %10.3f %10.3f %10.3f" $owner [dict get $totals count,$owner] {*}$row]
    if {[string match {u_lane\[*} $owner]} {
        lappend lane_totals [lindex $row end]
    }
}
if {[llength $lane_totals]} {
    puts [format "  %d lanes: %.3f mW, each %.3f to %.3f mW" [llength $lane_totals] \
        [tcl::mathop::+ {*}$lane_totals] [tcl::mathfunc::min {*}$lane_totals] [tcl::mathfunc::max {*}$lane_totals]]
    set own {}
    foreach group {clock sequential combinational} {
        set sum 0.0
        foreach key [dict keys $totals "unit,u_lane\\\[*\\\],$group,total"] {
            set sum [expr {$sum + [dict get $totals $key] * 1e3}]
        }
        lappend own $sum
    }
    puts [format "  their own cells: clock gates %.3f, flops %.3f, logic %.3f mW, the rest is repair and hold buffers" {*}$own]
}

# Clock-pin power of the flip-flops, from those whose inputs and output
# never toggle: their internal power is all clock, taken as a cost per clock
# toggle by cell (the median, since a flop of a rarely enabled gate costs
# little and reads noisily)
set idle [dict create]
foreach flop $flops {
    lassign $flop name cell unit internal clock_rate output_rate data_rate gate scan_rate
    if {$output_rate ne "" && $output_rate == 0 && $data_rate ne "" && $data_rate == 0
        && $scan_rate ne "" && $scan_rate == 0 && $clock_rate ne "" && $clock_rate > 0} {
        dict lappend idle $cell [expr {$internal / $clock_rate}]
    }
}
proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}
set core_rate [lindex [dict get $rates clk_core] 0]
set clock_pin 0.0
set estimated 0
set behind [dict create]
set outside [dict create]
foreach flop $flops {
    lassign $flop name cell unit internal clock_rate output_rate data_rate gate
    dict incr behind $gate
    if {![dict exists $idle $cell] || $clock_rate eq ""} continue
    set cost [expr {[median [dict get $idle $cell]] * $clock_rate}]
    set clock_pin [expr {$clock_pin + $cost}]
    incr estimated
    if {$gate eq "ungated"} {
        set load [expr {$clock_rate > 0 && $output_rate ne "" ? 2.0 * $output_rate / $clock_rate : 0.0}]
        if {![dict exists $outside $unit]} {
            dict set outside $unit {0 0.0 0.0}
        }
        lassign [dict get $outside $unit] count power loads
        dict set outside $unit [list [incr count] [expr {$power + $cost}] [expr {$loads + $load}]]
    }
}
puts ""
puts "Clock-pin power of the flip-flops, from flops whose D, SI, SE and Q never toggle"
foreach cell [lsort [dict keys $idle]] {
    set costs [dict get $idle $cell]
    puts [format "  %-24s %6d quiet flops, %.3f uW at the clk_core rate" $cell [llength $costs] \
        [expr {[median $costs] * $core_rate * 1e6}]]
}
puts [format "  %d of %d flops estimated: %.3f mW" $estimated [llength $flops] [expr {$clock_pin * 1e3}]]

# Duty is the gated clock's toggle rate over the gate's clock rate
puts ""
puts "Clock gates, duty over the workload"
puts [format "  %-52s %6s %8s %10s" gate flops "duty %" "power uW"]
foreach entry [lsort -index 0 -dictionary $gates] {
    lassign $entry name clock_rate output_rate power
    set duty [expr {$clock_rate ne "" && $clock_rate > 0 && $output_rate ne "" ? 100.0 * $output_rate / $clock_rate : -1}]
    set count [expr {[dict exists $behind $name] ? [dict get $behind $name] : 0}]
    puts [format "  %-52s %6d %8.2f %10.2f" $name $count $duty [expr {$power * 1e6}]]
}

# How often D differs from Q is not in the activity, so the load rate is
# taken as Q toggles per clock cycle, which undercounts loads of equal data
puts ""
puts "Registers outside every clock gate, load rate as Q toggles per clock cycle"
puts [format "  %-16s %6s %14s %12s" unit flops "clock pin mW" "load rate %"]
set total_outside 0.0
foreach unit [lsort -dictionary [dict keys $outside]] {
    lassign [dict get $outside $unit] count power loads
    set total_outside [expr {$total_outside + $power}]
    puts [format "  %-16s %6d %14.3f %12.2f" $unit $count [expr {$power * 1e3}] [expr {100.0 * $loads / $count}]]
}
puts [format "  %-16s %6d %14.3f" all [expr {[dict exists $behind ungated] ? [dict get $behind ungated] : 0}] [expr {$total_outside * 1e3}]]

if {$failed} {
    exit 1
}
