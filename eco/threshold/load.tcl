# ============================================================================
# load.tcl   A stage's database from its spliced DEF
# ============================================================================
#
# After a held route (eco/threshold/route_held.tcl, eco/threshold/splice.py)
# the stage's layout is the spliced DEF, which is read into a database of
# its own. The dont_touch marks of the database before the route and the
# supply's global connections, which DEF does not carry, are set again.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE_NAME)

read_libraries $setup_corner
read_db $::env(ROUTE_DB)
set held_cells [lmap inst [[block] getInsts] { if {![$inst isDoNotTouch]} continue; $inst getName }]
set held_nets [lmap net [[block] getNets] { if {![$net isDoNotTouch]} continue; $net getName }]
ord::clear

read_libraries $setup_corner
foreach lef [list $tech_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(ROUTE_SPLICED)
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer

# DEF carries no global connections, which the cells of later steps need,
# fill among them: the supply rules of flow/power_grid.tcl
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

foreach name $held_cells {
    [[block] findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
    [[block] findNet $name] setDoNotTouch 1
}
puts "Threshold ECO: [llength $held_cells] cells and [llength $held_nets] nets dont_touch again"

set left [unrouted_nets]
if {[llength $left]} {
    error "[llength $left] nets without wires, first [[lindex $left 0] getName]"
}
check_placement -verbose
save_stage $stage
