# ============================================================================
# hold_end.tcl   Hold path of one end and ends under the margin
# ============================================================================

# Run in openroad with HOLD_DEF, HOLD_KIT, HOLD_RULES, HOLD_SPEF_OUT,
# HOLD_CORNER and HOLD_END (a register data pin) set (HOLD_SPEF reads
# parasitics instead of extracting them). Exits 1 when the end has no hold
# path or its clock arrivals or port reference can't be read.

source [file join [file dirname [info script]] timing_session.tcl]

foreach name {HOLD_DEF HOLD_KIT HOLD_RULES HOLD_SPEF_OUT HOLD_CORNER HOLD_END FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set spef_in [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set corner  $::env(HOLD_CORNER)
set margin  $eco_hold_margin

set parasitics [load_timing_session $::env(HOLD_DEF) $::env(HOLD_KIT) $corner \
                    $::env(HOLD_RULES) $spef_in $::env(HOLD_SPEF_OUT)]

# Rising-edge clock arrival at a pin as {early late}, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc clock_pin {data_pin} {
    set cell [get_cells -of_objects $data_pin]
    set found [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $found]} {
        fail "[get_full_name $cell] has no CLK pin"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# The input budgets count from the register clock pin that the constraints
# chose as nearest the mean arrival when they were read. Asked again after
# the timing has changed, the same procedure can choose another register,
# so the choice is read from the record that it keeps.
set chosen [array names ::clock_arrival::chosen clk_core,*]
if {[llength $chosen] != 1} {
    fail "expected one port reference of clk_core, found [llength $chosen]"
}
set reference $::clock_arrival::chosen([lindex $chosen 0])
lassign [clock_arrival $reference] reference_early reference_late
set mean [mean_clock_arrival clk_core $corner]

# ----------------------------------------------------------------------------
# Hold path of the end
# ----------------------------------------------------------------------------

set end_pin [get_pins -quiet $::env(HOLD_END)]
if {![llength $end_pin]} {
    fail "no pin $::env(HOLD_END)"
}
set ends [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
    fail "no hold path ends at $::env(HOLD_END)"
}

# A later search frees the path, so its figures are taken at once
set path [lindex $ends 0]
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set data_arrival [get_property [lindex [get_property $path points] end] arrival]
lassign [clock_arrival [clock_pin $end_pin]] capture_early capture_late

# ----------------------------------------------------------------------------
# Ends under the margin
# ----------------------------------------------------------------------------

set under {}
foreach end [find_timing_paths -path_delay min -slack_max $margin -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend under [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                       [get_full_name [get_property $end startpoint]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Hold end of $::env(HOLD_DEF) at $corner, Liberty from $::env(HOLD_KIT), parasitics $parasitics"
puts ""
puts [format "%-44s %9s" "clk_core arrival and path" ps]
puts [format "%-44s %9.1f" "mean register arrival" $mean]
puts [format "%-44s %9.1f" "port reference, early" $reference_early]
puts [format "%-44s %9.1f" "port reference, late" $reference_late]
puts [format "%-44s %9.1f" "capture register, early" $capture_early]
puts [format "%-44s %9.1f" "capture register, late" $capture_late]
puts [format "%-44s %9.1f" "data arrival at the end" $data_arrival]
puts [format "%-44s %9.1f" "data path from the port reference" [expr {$data_arrival - $reference_early}]]
puts [format "%-44s %9.2f" "hold slack" $slack]
puts ""
puts "port reference   [get_full_name $reference]"
puts "startpoint       $start"
puts "endpoint         $::env(HOLD_END)"

puts ""
puts [format "Hold ends under %s ps at %s: %d, worst hold slack %.2f ps, worst setup slack %.2f ps" \
    $margin $corner [llength $under] [worst_slack -min] [worst_slack -max]]
foreach end $under {
    puts [format "  %8.2f  %s from %s" {*}$end]
}

puts ""
puts "==== Hold path to $::env(HOLD_END) at $corner"
puts ""
report_checks -path_delay min -to $end_pin -format full_clock_expanded -fields {cap slew fanout} -digits 2
