# ============================================================================
# synth.tcl   gatesyn script: RTL to ASAP7 gates at SS
# ============================================================================

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set sdc      $env(SYNTH_SDC)
set flavours $env(SYNTH_VT)
set threads  $env(SYNTH_THREADS)
set platform $env(PLATFORM_DIR)

file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries at SS, base flavour first
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF). The macros' views are typical
# only and in ns, so they come last.
set libraries {}
foreach flavour $flavours {
    foreach group {SIMPLE INVBUF AO OA} {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
foreach library $libraries {
    read_liberty $library
}

# The equivalence job reads the same list
set list [open $out/liberty.txt w]
puts $list [join $libraries \n]
close $list

array set lib_tag {LVT L SLVT SL RVT R}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef -library [glob $platform/lef/asap7sc7p5t_28_$lib_tag($flavour)_1x_*.lef]
}
read_lef -library [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef]

# ----------------------------------------------------------------------------
# Cells barred from mapping
# ----------------------------------------------------------------------------

# DFFHQx4, DFFLQx4   Q-output flops. The scan swap has only QN twins (SDFH,
#                    SDFL), so these would need an inverter at each swap.
# SDFH*, SDFL*       Scan flops are placed by the swap after the floorplan.
#                    Mapped here as mux flops, they would leave no scan input.
# FAx1               The kit's only full adder has one drive strength, so
#                    layout can't upsize one that drives a long wire. Adders
#                    built from it ran 30 to 50 ps a bit at SS, and one
#                    output took 200 ps into 7 fF. XOR and majority cells
#                    come in several drives and serve instead.
# The asynchronous DFFASRHQNx1 stays free: the reset synchronizers' capture
# stages need it, and they are not scanned.
set_dont_use {DFFHQx4_* DFFLQx4_* SDFH*_ASAP7_* SDFL*_ASAP7_* FAx1_ASAP7_*}

# ----------------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL comparison at sign-off pairs every register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units keep their borders, so that each cell is counted in its unit.
# The netlist is still written flat, with the unit's path in every name.
set_keep_hierarchy {aoa_ingest aoa_tap_path aoa_steer_store aoa_coef_path aoa_mac_lane aoa_power
                    aoa_peak aoa_seq aoa_record aoa_ahb_regs aoa_cdc}

# The synchronizers keep theirs too. Merged into the logic they feed, the
# scan_mode bypass became one gate with other terms, so that case analysis no
# longer cut rst_core_n from tap_ready and the RAM addresses.
set_keep_hierarchy {aoa_reset_sync aoa_sync}
set_flatten_separator .

read_rtl -top $top {*}$env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the registers' mean clock arrival, so the
# estimate must not charge the clock tree's depth at the ports
set_clock_latency 0 [all_clocks]

# Late paths are built 5% slower than layout times them (1.10 against 1.05).
# The build spends all spare time on area, so without this margin the
# placed design missed by what the estimate's wires and repair left out.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The crossings are cut here. The estimate keeps one required time a pin, so
# a fabric register that also takes held core data got the crossing's bound
# against rst_fabric_n's port delay, and that false miss relaxed the whole
# design. The crossings are a few cells deep, and layout and sign-off time
# them against the constraints' bound.
set_false_path -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# An instantiated clock gate whose enable folds to a constant would go
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# The flow's copy of the constraints, with names spelled as in the netlist
set source [open $sdc]
set text [read $source]
close $source
set copy [open $out/$top.sdc w]
puts -nonewline $copy [netlist_names $text]
close $copy

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                      > $out/results.txt
report_cell_usage -flat             > $out/cell_usage.txt
report_estimate -path_count 4       > $out/estimate.txt
report_checks -path_count 20        > $out/timing.txt
report_wns                          > $out/wns.txt
report_tns                         >> $out/wns.txt
report_self_check                   > $out/self_check.txt
