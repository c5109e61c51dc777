#!/usr/bin/env tclsh
# ============================================================================
# check_cells.tcl   Cell count per unit and size guard of a netlist
# ============================================================================
#
# Usage: check_cells.tcl NETLIST [CELL_LIMIT [SLVT_PERCENT_LIMIT]]
# Exit 0 within both limits, 1 over either, 2 if the netlist can't be read.

proc fail {message} {
    puts stderr "check_cells: $message"
    exit 2
}

if {[llength $argv] < 1 || [llength $argv] > 3} {
    fail "usage: check_cells.tcl NETLIST \[CELL_LIMIT \[SLVT_PERCENT_LIMIT\]\]"
}
lassign $argv netlist cell_limit slvt_limit
if {$cell_limit eq ""} { set cell_limit 105000 }
if {$slvt_limit eq ""} { set slvt_limit 32 }
if {![string is integer -strict $cell_limit] || ![string is double -strict $slvt_limit]} {
    fail "limits must be numbers, not '$cell_limit' and '$slvt_limit'"
}
if {[catch {open $netlist} channel]} {
    fail $channel
}
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------

regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {\mendmodule\M} $text "; " text

set declarations {module input output inout wire assign supply0 supply1 tri reg}
set modules 0
array set cells {}
array set units {}
set buffers 0
set ties 0
set slvt 0
set total 0

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set first [lindex [regexp -inline {^\S+} $statement] 0]
    if {$first eq "module"} { incr modules }
    if {$first in $declarations} continue
    if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(} $statement -> cell instance]} {
        fail "unparsed statement: [string range $statement 0 79]"
    }
    set instance [string trimleft $instance "\\"]

    # Unit by the first level of the instance name
    set unit "(top)"
    if {[regexp {^([^.]+)\.} $instance -> head]} { set unit $head }
    incr units($unit)
    incr cells($cell)
    incr total

    if {[regexp {^(BUFx|HB\d)} $cell]} { incr buffers }
    if {[regexp {^TIE(HI|LO)} $cell]} { incr ties }
    if {[regexp {_SL$} $cell]} { incr slvt }
}

if {$modules != 1} {
    fail "$modules modules in $netlist; give a flat netlist"
}
if {$total == 0} {
    fail "no cell instance in $netlist"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set logic [expr {$total - $buffers - $ties}]
set lanes 0
set lane_count 0

puts [format "%-24s %8s" unit cells]
foreach unit [lsort -dictionary [array names units]] {
    puts [format "%-24s %8d" $unit $units($unit)]
    if {[string match {u_lane\[*\]} $unit]} {
        incr lanes $units($unit)
        incr lane_count
    }
}
if {$lane_count > 0} {
    puts [format "%-24s %8d   (%d lanes, %d each on average)" "u_lane\[*\]" $lanes $lane_count [expr {$lanes / $lane_count}]]
}
puts ""
puts [format "%-24s %8d" "all instances" $total]
puts [format "%-24s %8d" "buffers" $buffers]
puts [format "%-24s %8d" "ties" $ties]
puts [format "%-24s %8d   (limit %d)" "logic cells" $logic $cell_limit]
set share [expr {100.0 * $slvt / $total}]
puts [format "%-24s %8d   (%.1f%% of instances, limit %g%%)" "SLVT instances" $slvt $share $slvt_limit]

set status 0
if {$logic > $cell_limit} {
    puts "FAIL: $logic logic cells, over the limit of $cell_limit"
    set status 1
}
if {$share > $slvt_limit} {
    puts [format "FAIL: SLVT share %.1f%%, over the limit of %g%%" $share $slvt_limit]
    set status 1
}
if {$status == 0} {
    puts "PASS"
}
exit $status
