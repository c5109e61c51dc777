# ============================================================================
# check_handoff_timing.tcl   Port slacks of the flat block or its model
# ============================================================================

# Run with CHECK_VIEW flat (in openroad, from CHECK_DEF and CHECK_SPEF) or
# model (in sta, the late Liberty model CHECK_LIBERTY and the early one
# CHECK_LIBERTY_MIN in the one-cell top CHECK_WRAPPER), both at the corner
# CHECK_CORNER under the written constraints CHECK_SDC. Writes each port's
# worst setup and hold slack, and those of each data edge, to CHECK_SLACKS.
# Exits 1 when something can't be read.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
    puts "check_handoff_timing: $message"
    exit 1
}

foreach name {CHECK_VIEW CHECK_CORNER CHECK_SDC CHECK_SLACKS KIT_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set view        $::env(CHECK_VIEW)
set corner      $::env(CHECK_CORNER)
set liberty_dir $::env(KIT_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The model's top needs the kit's cells too, for the driving cell and the
# SRAM derates that the constraints name
foreach flavour $flavours {
    foreach group $liberty_groups {
        set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $group ${flavour}VT $corner Liberty file, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro $macro_masters {
    read_liberty $liberty_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

switch $view {
    flat {
        read_lef $tech_lef
        foreach flavour $flavours {
            read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        foreach macro $macro_masters {
            read_lef $lef_dir/$macro.lef
        }
        read_def $::env(CHECK_DEF)
        read_spef $::env(CHECK_SPEF)
        read_sdc $::env(CHECK_SDC)
    }
    model {
        foreach name {CHECK_LIBERTY CHECK_LIBERTY_MIN CHECK_WRAPPER} {
            if {![info exists ::env($name)] || ![file readable $::env($name)]} {
                fail "$name is not set or can't be read"
            }
        }
        read_liberty -max $::env(CHECK_LIBERTY)
        read_liberty -min $::env(CHECK_LIBERTY_MIN)
        read_verilog $::env(CHECK_WRAPPER)
        link_design ${top_module}_box
        read_sdc $::env(CHECK_SDC)

        # The model's arcs already hold the block's derates, so neither
        # library's cell takes them again
        set models [get_lib_cells */$top_module]
        if {[llength $models] != 2} {
            fail "expected the $top_module cell in both Liberty models, found [llength $models]"
        }
        foreach type {cell_delay cell_check} {
            set_timing_derate -early 1.0 -$type $models
            set_timing_derate -late  1.0 -$type $models
        }
    }
    default {
        fail "unknown view $view"
    }
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

# Worst slack of the paths from an input or to an output on one data edge
# at the port
proc port_slack {port direction check edge} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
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

proc smaller {first second} {
    if {$first eq "INF"} {
        return $second
    }
    if {$second eq "INF" || $first < $second} {
        return $first
    }
    return $second
}

# Port, direction, worst setup and hold slack, then setup and hold of the
# rising and of the falling data edge
set output [open $::env(CHECK_SLACKS).partial w]
foreach direction {in out} ports [list [all_inputs] [all_outputs]] {
    foreach port [lsort [lmap port $ports { get_full_name $port }]] {
        set object [get_ports $port]
        set edges {}
        foreach check {max min} {
            foreach edge {rise fall} {
                lappend edges [port_slack $object $direction $check $edge]
            }
        }
        lassign $edges setup_rise setup_fall hold_rise hold_fall
        set slacks [list [smaller $setup_rise $setup_fall] [smaller $hold_rise $hold_fall]]
        puts $output [join [concat $port $direction $slacks $edges]]
    }
}
close $output
file rename -force $::env(CHECK_SLACKS).partial $::env(CHECK_SLACKS)
puts "check_handoff_timing: $view slacks in $::env(CHECK_SLACKS)"
