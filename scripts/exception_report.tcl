# ============================================================================
# exception_report.tcl   Timing exceptions of each mode and their endpoints
# ============================================================================

# Run in openroad with EXCEPTION_DEF naming a layout's DEF, EXCEPTION_MODE
# a mode and EXCEPTION_SDC its constraints. The SDC is read at SS with
# SIGNOFF_MODE set, and every exception that it sets is listed with its
# file and line, the comment above it and the endpoints that it reaches,
# by unit. Exits 1 when a file can't be read or an exception can't be
# traced.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
    puts "exception_report: $message"
    exit 1
}

foreach name {EXCEPTION_DEF EXCEPTION_MODE EXCEPTION_SDC} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file readable $::env(EXCEPTION_DEF)]} {
    fail "no readable DEF in EXCEPTION_DEF"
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
        read_liberty [lindex [glob $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${timing_corner}_nldm_2*.lib*] 0]
    }
}
foreach macro $macro_masters {
    read_liberty $liberty_dir/$macro.lib
}
read_def $::env(EXCEPTION_DEF)

# ----------------------------------------------------------------------------
# Exceptions as the SDC sets them
# ----------------------------------------------------------------------------

# Each exception command is recorded with the file and the line on which
# it ends, then passed on unchanged. The timer reads an SDC command by
# command and keeps the line in a variable of its own.
set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path
    set_case_analysis set_disable_timing set_clock_groups
}
set recorded {}
foreach command $exception_commands {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : 0}]
        lappend ::recorded [list [info script] $line COMMAND $args]
        tailcall ::recorded_COMMAND {*}$args
    }]
}

# The comment lines above the command that ends on a line, joined. A
# comment may head a block of exceptions, or the condition that holds one.
proc comment_above {file line command} {
    global source_lines exception_commands
    if {![info exists source_lines($file)]} {
        set channel [open $file]
        set source_lines($file) [split [read $channel] \n]
        close $channel
    }
    set lines $source_lines($file)
    set index [expr {$line - 1}]
    while {$index > 0 && [first_word [lindex $lines $index]] ne $command} {
        incr index -1
    }
    set start [expr {$index + 1}]
    for {incr index -1} {$index >= 0} {incr index -1} {
        set word [first_word [lindex $lines $index]]
        if {$word ni [concat $exception_commands if]} {
            break
        }
    }
    set text {}
    for {} {$index >= 0} {incr index -1} {
        set content [string trim [lindex $lines $index]]
        if {[string index $content 0] ne "#"} {
            break
        }
        set text [linsert $text 0 [string trim [string range $content 1 end]]]
    }
    return [list $start [join $text " "]]
}

proc first_word {line} {
    return [lindex [regexp -inline {^\S+} [string trim $line]] 0]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "(ports)"
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

# Endpoints of the paths that a path exception selects. A hold waiver
# leaves the setup paths of the same selection, and a setup waiver the hold
# paths, so those give its endpoints.
proc path_endpoints {command arguments} {
    set selection {}
    set side max
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                lappend selection $word [lindex $arguments [incr index]]
            }
            -setup { set side min }
            -hold  { set side max }
            -comment { incr index }
        }
        incr index
    }
    if {$command eq "set_min_delay"} {
        set side min
    }
    if {![llength $selection]} {
        error "$command names no -from, -to or -through"
    }
    set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set pins {}
    foreach end $ends {
        dict set pins [get_full_name [$end pin]] [$end pin]
    }
    return [dict values $pins]
}

# Endpoints behind the pins that a constant holds, traced through every arc
proc constant_endpoints {arguments} {
    set objects [lindex $arguments end]
    return [get_fanout -from $objects -endpoints_only -flat -trace_arcs all]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set mode $::env(EXCEPTION_MODE)
set sdc  $::env(EXCEPTION_SDC)
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
set found $::recorded

set rows {}
set mode_endpoints {}
foreach entry $found {
    lassign $entry file line command arguments
    if {$command eq "set_case_analysis"} {
        unset_case_analysis [lindex $arguments end]
        set pins [constant_endpoints $arguments]
        ::recorded_set_case_analysis {*}$arguments
    } elseif {$command in {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
        if {[catch {path_endpoints $command $arguments} pins]} {
            fail "$file:$line: $pins"
        }
    } else {
        fail "$file:$line: $command is not traced by this report"
    }
    set units {}
    foreach pin $pins {
        dict incr units [unit_of $pin]
        dict set mode_endpoints [get_full_name $pin] 1
    }
    lassign [comment_above $file $line $command] start reason
    lappend rows [list [file tail $file]:$start $command [llength $pins] $units $reason]
}

puts "Exceptions of the $mode mode in $sdc, endpoints at $timing_corner on $::env(EXCEPTION_DEF)"
puts ""
puts [format "%-18s %-18s %9s  %s" place command endpoints "endpoints by unit"]
foreach row $rows {
    lassign $row place command count units reason
    set breakdown [join [lmap {unit count_in} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        string cat $unit " " $count_in
    }] ", "]
    puts [format "%-18s %-18s %9d  %s" $place $command $count $breakdown]
    puts [format "%-18s reason: %s" "" $reason]
}
puts ""
puts [format "%s mode: %d exceptions, %d distinct endpoints" $mode [llength $found] [dict size $mode_endpoints]]
