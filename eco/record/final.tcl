# ============================================================================
# final.tcl   Record ECO, stage 23: the final design and its timing
# ============================================================================

source [file join [file dirname [info script]] .. threshold common.tcl]

set stage 23_rec_final
load_eco_stage $::env(STAGE_IN) $setup_corner

# No fill is placed: no cell moved, so the start's fill stands as it was
global_connect
check_placement -verbose

set left [unrouted_nets]
if {[llength $left]} {
    error "[llength $left] nets without wires, first [[lindex $left 0] getName]"
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage $stage
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db      $final_dir/$top_module.odb
write_def     $final_dir/$top_module.def
write_verilog $final_dir/$top_module.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
report_corner_timing $stage $build_dir/$stage.spef ${stage}_timing.rpt ${stage}_design.rpt
