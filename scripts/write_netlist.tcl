# ============================================================================
# write_netlist.tcl   Gate netlist of a layout stage from its DEF
# ============================================================================

# Run in openroad with NETLIST_DEF naming the DEF and NETLIST_OUT the netlist

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_OUT).partial
file rename -force $::env(NETLIST_OUT).partial $::env(NETLIST_OUT)
