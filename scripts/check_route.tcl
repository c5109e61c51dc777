#!/usr/bin/env tclsh
# ============================================================================
# check_route.tcl   Router violations and routed slack against the open list
# ============================================================================
#
# Usage: check_route.tcl REPORT_DIR [PENDING_FILE]
# Exit 0 when clean or listed, 1 on an unlisted miss, 2 if a report can't be
# read.

proc fail {message} {
    puts stderr "check_route: $message"
    exit 2
}

proc read_file {path} {
    if {[catch {open $path} channel]} {
        fail $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: check_route.tcl REPORT_DIR \[PENDING_FILE\]"
}
lassign $argv report_dir pending_file
if {$pending_file eq ""} {
    set pending_file signoff/pending
}

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# A missing list means that nothing is open
set open_keys {}
if {[file exists $pending_file]} {
    foreach line [split [read_file $pending_file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend open_keys [lindex [split $line] 0]
    }
}

proc listed {check} {
    global open_keys
    foreach key $open_keys {
        if {[string match "aoa:$check" $key] || [string match "aoa:$check:*" $key]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# The router leaves an empty report when nothing is left. The ECO's
# routing is the last.
set violations 0
set drc_report $report_dir/10_route_drc.rpt
set text [read_file $drc_report]
foreach line [split $text \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
if {!$violations && [string trim $text] ne ""} {
    fail "$drc_report is not empty, but names no violation"
}

# ----------------------------------------------------------------------------
# Routed slack
# ----------------------------------------------------------------------------

# The ECO stage times the final design at SS, TT and FF, one session a
# corner with both modes, after its hold repair. Its report opens with the
# worst figure of each kind over all corners. The detailed route's report
# is the same before the repair, whose hold misses at the ECO's corner the
# repair is there to mend, so it is not judged here.
set report $report_dir/10_timing_corners.rpt
set text [read_file $report]
foreach key {{wns max} {wns min} {tns max} {tns min}} {
    if {![regexp -line "^$key (\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
        fail "no '$key' figure in $report"
    }
    set figure([lindex $key 1],[lindex $key 0]) $value
}
foreach corner {SS TT FF} {
    foreach mode {func shift} {
        foreach kind {Setup Hold} {
            if {![regexp -line "^==== $kind at $corner, $mode mode" $text]} {
                fail "no $kind section at $corner in the $mode mode in $report"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set misses 0
puts [format "%-22s %10s %10s  %s" check figure limit verdict]

proc judge {name value limit bad check} {
    global misses
    if {!$bad} {
        set verdict PASS
    } elseif {[listed $check]} {
        set verdict "OPEN (listed as aoa:$check)"
    } else {
        set verdict FAIL
        incr misses
    }
    puts [format "%-22s %10s %10s  %s" $name $value $limit $verdict]
}

judge "router violations" $violations 0 [expr {$violations > 0}] routing
judge "setup WNS (ps)" $figure(max,wns) 0 [expr {$figure(max,wns) < 0}] slack
judge "setup TNS (ps)" $figure(max,tns) 0 [expr {$figure(max,tns) < 0}] slack
judge "hold WNS (ps)" $figure(min,wns) 0 [expr {$figure(min,wns) < 0}] slack
judge "hold TNS (ps)" $figure(min,tns) 0 [expr {$figure(min,tns) < 0}] slack

if {$misses} {
    puts "FAIL: $misses unlisted misses on the routed design"
    exit 1
}
puts PASS
