#!/usr/bin/env tclsh
# ============================================================================
# equiv.tcl   eqcheck of a synthesized or routed netlist against the RTL
# ============================================================================
#
# Usage: tclsh tools/equiv.tcl SYNTH_DIR NETLIST WORK TOP THREADS RTL_FILES...

lassign $argv synth_dir netlist_file work top threads
set rtl_files [lrange $argv 5 end]

# eqcheck refuses paths through links and inputs in its own folder
set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/in

set channel [open $synth_dir/liberty.txt]
set libraries [split [string trim [read $channel]] \n]
close $channel

# ----------------------------------------------------------------------------
# Reference, without the scan outputs
# ----------------------------------------------------------------------------

# scan_out is tied low until the chains are stitched and is driven by the
# chains after, so it is compared in neither design
set scan_ports {scan_out}

set words [list gatesyn ref --top $top --threads $threads -o $work/in/reference.v --findings $work/in/reference.found]
foreach library $libraries {
    lappend words --lib $library
}
foreach port $scan_ports {
    lappend words --remove-port $port
}
exec {*}$words {*}$rtl_files >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Netlist copy, with the scan outputs turned into wires
# ----------------------------------------------------------------------------

set channel [open $netlist_file]
set netlist [read $channel]
close $channel

# Tap and filler cells have no pins
set physical [regsub -all -line {^\s*(TAPCELL|FILLER)\w*ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$} $netlist {} netlist]
puts "equivalence: $physical tap and filler cells left out of the netlist copy"

regexp -indices {module\s+\S+\s*\(([^;]*)\);} $netlist -> header
set kept {}
foreach name [split [string range $netlist {*}$header] ,] {
    set name [string trim $name]
    if {$name ni $scan_ports} {
        lappend kept $name
    }
}
set netlist [string replace $netlist {*}$header "\n    [join $kept {, }]"]
foreach port $scan_ports {
    if {![regsub "\n(\\s*)output(\\s+\[^;\]*\\m$port\\M\\s*;)" $netlist "\n\\1wire\\2" netlist]} {
        error "no output $port in $netlist_file"
    }
}

set channel [open $work/in/netlist.v w]
puts -nonewline $channel $netlist
close $channel

file copy $synth_dir/stages $work/in/stages

# A metal-only ECO keeps a flop's old name where the new synthesis gives it
# another suffix ($_DFF_P_ against $_SDFF_PP0_), and eqcheck then pairs no
# registers at all, so the ladder is pointed at the netlist's own name
set instances [dict create]
set stems [dict create]
foreach {- name} [regexp -all -inline -line {^\s*\w+\s+\\(\S+\$_\w+_)\s+\(} $netlist] {
    dict set instances $name 1
    regexp {^(.*)\$_\w+_$} $name -> stem
    dict lappend stems $stem $name
}

set channel [open $work/in/stages/ladder.txt]
set lines [split [read -nonewline $channel] \n]
close $channel
set renamed 0
set lines [lmap line $lines {
    set fields [split $line \t]
    set instance [string map {/ .} [lindex $fields 2]]
    if {[lindex $fields 0] ne "stage" && ![string match #* $line]
            && [regexp {^(.*)\$_\w+_$} $instance -> stem]
            && ![dict exists $instances $instance]
            && [dict exists $stems $stem] && [llength [dict get $stems $stem]] == 1} {
        lset fields 2 [string map {. /} [lindex [dict get $stems $stem] 0]]
        incr renamed
    }
    join $fields \t
}]
set channel [open $work/in/stages/ladder.txt w]
puts $channel [join $lines \n]
close $channel
puts "equivalence: $renamed ladder entries renamed to the netlist's flops"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two asynchronous clocks, so the pulse rule is off, and glitches and
# crossings are left to the crossing check. scan_en is held at its functional
# value.
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk_core', 'clk_fabric'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/stages'\]
threads: $threads
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log"
close $job

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equivalence: not proved (eqcheck exit $code), see $work/eqcheck.log"
    exit 1
}
puts "equivalence: proved, see $work/eqcheck.log"
