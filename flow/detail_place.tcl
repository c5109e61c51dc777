# ============================================================================
# detail_place.tcl   Repair, detailed placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_global_place
load_constraints
bar_delay_cells

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off asks for a buffer at every port that switches, and repair
# leaves the ports without one where their wires are short
buffer_ports

# Later repairs would rebuild the logic behind some port buffers and drop
# them, so the nets between the ports and their buffers are kept
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Setup repair moves and resizes drivers of long nets, so slew and load are
# repaired once more
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement

# Global placement leaves some cells over the RAMs, and legalization moves
# them up to 36 um away, which stretched whole lane paths by that much.
# Setup is repaired once more on the legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc macros_under {master pattern} {
    return [get_cells -filter "ref_name == $master" $pattern]
}

report_to 6_timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 3 -format end
}

report_to 6_paths.rpt {
    puts "\n==== Coefficient path: steering RAMs to the lanes\n"
    report_checks -path_delay max -from [macros_under fakeram7_64x256 u_steer_store*] -to [get_cells u_lane*] \
        -fields {fanout cap slew}
    puts "\n==== Tap broadcast: tap RAMs to the lanes\n"
    report_checks -path_delay max -from [macros_under fakeram_256x64 u_tap_path*] -to [get_cells u_lane*] \
        -fields {fanout cap slew}
    puts "\n==== Map read: power-map RAMs to the peak unit\n"
    report_checks -path_delay max -from [macros_under fakeram7_64x256 u_power*] -to [get_cells u_peak*] \
        -fields {fanout cap slew}
    puts "\n==== Map update: power-map RAMs to the power unit\n"
    report_checks -path_delay max -from [macros_under fakeram7_64x256 u_power*] -to [get_cells u_power*] \
        -fields {fanout cap slew}
    puts "\n==== Tap stream ports\n"
    report_checks -path_delay max -from [get_ports {tap_valid tap_last tap_data[*]}] -fields {fanout cap slew}
    report_checks -path_delay max -to [get_ports tap_ready] -fields {fanout cap slew}
    puts "\n==== Record stream ports\n"
    report_checks -path_delay max -from [get_ports rec_ready] -fields {fanout cap slew}
    report_checks -path_delay max -to [get_ports {rec_valid rec_data[*]}] -fields {fanout cap slew}
    puts "\n==== AHB ports\n"
    report_checks -path_delay max -from [get_ports {ahb_* rst_fabric_n}] -fields {fanout cap slew}
    report_checks -path_delay max -to [get_ports {ahb_* irq}] -fields {fanout cap slew}
}

# Sign-off holds scan_en and scan_mode low in functional mode, where the
# flow leaves them free. This view, taken after all repairs, shows the
# functional paths alone.
set_case_analysis 0 [get_ports [list $scan_enable scan_mode]]
report_to 6_timing_functional.rpt {
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 3 -format end
}
unset_case_analysis [get_ports [list $scan_enable scan_mode]]

report_to 6_design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout
}

# Scan enable tree: cells and the largest fanout below the port
set level   [list [[[block] findBTerm $scan_enable] getNet]]
set buffers 0
set widest  0
set depth   0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    incr buffers
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
}
puts "Scan enable: $buffers buffers in $depth levels, largest fanout $widest"

save_stage 6_detail_place
