# ============================================================================
# timing_session.tcl   Routed DEF timed at one corner with a kit
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
    puts "[file rootname [file tail [info script]]]: $message"
    exit 1
}

# A kit folder holds lef/, lib/NLDM/ and setRC.tcl, as the installed
# platform and the updated kit of make kit do
proc read_kit {kit corner} {
    global flavours liberty_groups macro_masters
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $kit/lef/$macro.lef
    }
    foreach flavour $flavours {
        foreach group $liberty_groups {
            set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]
            if {[llength $found] != 1} {
                fail "expected one $group ${flavour}VT $corner Liberty file in $kit, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty $kit/lib/NLDM/$macro.lib
    }
}

# The wires are extracted with the given rules and written to spef_out,
# unless spef_in names parasitics of the same DEF and rules
proc read_wires {rules spef_in spef_out} {
    if {$spef_in ne ""} {
        if {![file readable $spef_in]} {
            fail "no readable SPEF $spef_in"
        }
        read_spef $spef_in
        return "read from $spef_in"
    }
    if {![file readable $rules]} {
        fail "no readable extraction rules $rules"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef_out
    read_spef $spef_out
    return "extracted with $rules"
}

# The layout with its parasitics, then the functional constraints as
# sign-off reads them. The port budgets take their reference register from
# the tree as the wires delay it, so the parasitics come first. Reading
# them again after the constraints brings the port loads into the wire
# models.
proc load_timing_session {def kit corner rules spef_in spef_out} {
    if {![file readable $def]} {
        fail "no readable DEF $def"
    }
    read_kit $kit $corner
    read_def $def
    source $kit/setRC.tcl

    set parasitics [read_wires $rules $spef_in $spef_out]
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    read_spef [expr {$spef_in ne "" ? $spef_in : $spef_out}]
    return $parasitics
}
