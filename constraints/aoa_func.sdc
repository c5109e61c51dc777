# ============================================================================
# aoa_func.sdc   Functional mode constraints of aoa_top
# ============================================================================

# Macro Liberty is in ns and pF, so the units are stated rather than inherited
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period   741
set fabric_period 2222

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

# scan_mode is low in functional operation. Left free, its reset bypass
# would join rst_core_n and rst_fabric_n to the logic of both clocks and to
# tap_ready, rec_valid and ahb_hrdata without a synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in functional operation too, and sign-off holds it there.
# The flow reads this file without SIGNOFF_MODE and leaves it free, so that
# its repair fixes hold on the scan paths and buffers the scan enable net.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Tap stream, west edge
set tap_inputs  [get_ports {tap_valid tap_data[*] tap_last}]
set tap_outputs [get_ports tap_ready]
set_input_delay  {*}$core_clock -max 300 $tap_inputs
set_input_delay  {*}$core_clock -min 0   $tap_inputs
set_output_delay {*}$core_clock -max 300 $tap_outputs
set_output_delay {*}$core_clock -min 0   $tap_outputs

# Record stream, east edge
set record_inputs  [get_ports rec_ready]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core_clock -max 370 $record_inputs
set_input_delay  {*}$core_clock -min 0   $record_inputs
set_output_delay {*}$core_clock -max 370 $record_outputs
set_output_delay {*}$core_clock -min 0   $record_outputs

# AHB-Lite, interrupt and fabric reset, south edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set ahb_delay   1000
set_input_delay  {*}$fabric_clock -max $ahb_delay $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0          $ahb_inputs
set_output_delay {*}$fabric_clock -max $ahb_delay $ahb_outputs
set_output_delay {*}$fabric_clock -min 0          $ahb_outputs

# Scan, north edge, at 40% of the period of each chain's clock
set scan_core_inputs    [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_fabric_inputs  [get_ports {scan_in[7]}]
set scan_fabric_outputs [get_ports {scan_out[7]}]
set scan_core_delay     [expr {0.40 * $core_period}]
set scan_fabric_delay   [expr {0.40 * $fabric_period}]
set_input_delay  {*}$core_clock   -max $scan_core_delay   $scan_core_inputs
set_input_delay  {*}$core_clock   -min 0                  $scan_core_inputs
set_output_delay {*}$core_clock   -max $scan_core_delay   $scan_core_outputs
set_output_delay {*}$core_clock   -min 0                  $scan_core_outputs
set_input_delay  {*}$fabric_clock -max $scan_fabric_delay $scan_fabric_inputs
set_input_delay  {*}$fabric_clock -min 0                  $scan_fabric_inputs
set_output_delay {*}$fabric_clock -max $scan_fabric_delay $scan_fabric_outputs
set_output_delay {*}$fabric_clock -min 0                  $scan_fabric_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_core_n is asserted asynchronously and, with scan_mode low, acts only
# through the capture stages of the reset synchronizer, which resolve its
# timing. Its wire is bounded by one core period, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing passes a two-flop synchronizer
# or is held data taken by a synchronized enable, so each path is bounded by
# one core period, ahead of its synchronized request, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The core's view of the fabric reset starts from a clk_fabric register that
# samples rst_fabric_n, so with scan_mode low the port reaches no clk_core
# register, and that register's path into the capture stages takes the
# bound above.
