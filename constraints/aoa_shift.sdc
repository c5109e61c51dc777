# ============================================================================
# aoa_shift.sdc   Scan shift mode constraints of aoa_top
# ============================================================================

# Macro Liberty is in ns and pF, so the units are stated rather than inherited
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period   10000
set fabric_period 10000

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: scan_mode lets rst_core_n reach the logic directly and scan_en
# selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# The SRAM views state no slew limit on their inputs, where the write data
# nets that reach a whole column read up to 990 ps at SS. A limit on the
# design holds every pin, the SRAM inputs and the ports too, to the cells'
# own 320 ps.
set_max_transition 320 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% both ways, and
# their setup and hold checks grow by 10% as well
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]
set port_delay   4000

# Core side, with rst_core_n, which reaches the logic directly in this mode
set core_inputs  [get_ports {rst_core_n tap_valid tap_data[*] tap_last rec_ready scan_en scan_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tap_ready rec_valid rec_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max $port_delay $core_inputs
set_input_delay  {*}$core_clock -min 0           $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0           $core_outputs

# Fabric side, with chain 7
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                               rst_fabric_n scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[7]}]
set_input_delay  {*}$fabric_clock -max $port_delay $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0           $fabric_inputs
set_output_delay {*}$fabric_clock -max $port_delay $fabric_outputs
set_output_delay {*}$fabric_clock -min 0           $fabric_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in this mode and no chain crosses between
# them. With scan_mode high the core reset bypasses its synchronizer, so
# besides the functional crossings into the synchronizers' first stages,
# rst_core_n and the core's reset synchronizer reach fabric registers
# directly. The resets are held inactive while the chains shift.
# Every such path keeps the bound of one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
